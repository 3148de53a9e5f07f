# ----------------------------------------------------------------------------
# codebook.py    Uplink 4-port codebook and TPMI subsets
# ----------------------------------------------------------------------------

# Normalisation codes and their constants K (factor = K / 2**15)
NORM_HALF = 0
NORM_SQRT8 = 1
NORM_SQRT12 = 2
NORM_QUARTER = 3

NORM_K = {
    NORM_HALF:    16384,
    NORM_SQRT8:   11585,
    NORM_SQRT12:  9459,
    NORM_QUARTER: 8192,
}

# Entry codes: bit 2 nonzero, bits 1:0 quarter turns
ENTRY_CODES = {
    "0":  0b000,
    "1":  0b100,
    "j":  0b101,
    "-1": 0b110,
    "-j": 0b111,
}

# Each matrix is typed as in the standard, one string per antenna port (row)
# holding one entry per layer (column).

# ----------------------------------------------------------------------------
# One layer, 3GPP TS 38.211 Table 6.3.1.5-3
# ----------------------------------------------------------------------------

ONE_LAYER = [
    (NORM_HALF, ("1", "0", "0", "0")),
    (NORM_HALF, ("0", "1", "0", "0")),
    (NORM_HALF, ("0", "0", "1", "0")),
    (NORM_HALF, ("0", "0", "0", "1")),
    (NORM_HALF, ("1", "0", "1", "0")),
    (NORM_HALF, ("1", "0", "-1", "0")),
    (NORM_HALF, ("1", "0", "j", "0")),
    (NORM_HALF, ("1", "0", "-j", "0")),
    (NORM_HALF, ("0", "1", "0", "1")),
    (NORM_HALF, ("0", "1", "0", "-1")),
    (NORM_HALF, ("0", "1", "0", "j")),
    (NORM_HALF, ("0", "1", "0", "-j")),
    (NORM_HALF, ("1", "1", "1", "1")),
    (NORM_HALF, ("1", "1", "j", "j")),
    (NORM_HALF, ("1", "1", "-1", "-1")),
    (NORM_HALF, ("1", "1", "-j", "-j")),
    (NORM_HALF, ("1", "j", "1", "j")),
    (NORM_HALF, ("1", "j", "j", "-1")),
    (NORM_HALF, ("1", "j", "-1", "-j")),
    (NORM_HALF, ("1", "j", "-j", "1")),
    (NORM_HALF, ("1", "-1", "1", "-1")),
    (NORM_HALF, ("1", "-1", "j", "-j")),
    (NORM_HALF, ("1", "-1", "-1", "1")),
    (NORM_HALF, ("1", "-1", "-j", "j")),
    (NORM_HALF, ("1", "-j", "1", "-j")),
    (NORM_HALF, ("1", "-j", "j", "1")),
    (NORM_HALF, ("1", "-j", "-1", "j")),
    (NORM_HALF, ("1", "-j", "-j", "-1")),
]

# ----------------------------------------------------------------------------
# Two layers, 3GPP TS 38.211 Table 6.3.1.5-5
# ----------------------------------------------------------------------------

TWO_LAYERS = [
    (NORM_HALF,  ("1 0", "0 1", "0 0", "0 0")),
    (NORM_HALF,  ("1 0", "0 0", "0 1", "0 0")),
    (NORM_HALF,  ("1 0", "0 0", "0 0", "0 1")),
    (NORM_HALF,  ("0 0", "1 0", "0 1", "0 0")),
    (NORM_HALF,  ("0 0", "1 0", "0 0", "0 1")),
    (NORM_HALF,  ("0 0", "0 0", "1 0", "0 1")),
    (NORM_HALF,  ("1 0", "0 1", "1 0", "0 -j")),
    (NORM_HALF,  ("1 0", "0 1", "1 0", "0 j")),
    (NORM_HALF,  ("1 0", "0 1", "-j 0", "0 1")),
    (NORM_HALF,  ("1 0", "0 1", "-j 0", "0 -1")),
    (NORM_HALF,  ("1 0", "0 1", "-1 0", "0 -j")),
    (NORM_HALF,  ("1 0", "0 1", "-1 0", "0 j")),
    (NORM_HALF,  ("1 0", "0 1", "j 0", "0 1")),
    (NORM_HALF,  ("1 0", "0 1", "j 0", "0 -1")),
    (NORM_SQRT8, ("1 1", "1 1", "1 -1", "1 -1")),
    (NORM_SQRT8, ("1 1", "1 1", "j -j", "j -j")),
    (NORM_SQRT8, ("1 1", "j j", "1 -1", "j -j")),
    (NORM_SQRT8, ("1 1", "j j", "j -j", "-1 1")),
    (NORM_SQRT8, ("1 1", "-1 -1", "1 -1", "-1 1")),
    (NORM_SQRT8, ("1 1", "-1 -1", "j -j", "-j j")),
    (NORM_SQRT8, ("1 1", "-j -j", "1 -1", "-j j")),
    (NORM_SQRT8, ("1 1", "-j -j", "j -j", "1 -1")),
]

# ----------------------------------------------------------------------------
# Three layers, 3GPP TS 38.211 Table 6.3.1.5-6
# ----------------------------------------------------------------------------

THREE_LAYERS = [
    (NORM_HALF,   ("1 0 0", "0 1 0", "0 0 1", "0 0 0")),
    (NORM_HALF,   ("1 0 0", "0 1 0", "1 0 0", "0 0 1")),
    (NORM_HALF,   ("1 0 0", "0 1 0", "-1 0 0", "0 0 1")),
    (NORM_SQRT12, ("1 1 1", "1 -1 1", "1 1 -1", "1 -1 -1")),
    (NORM_SQRT12, ("1 1 1", "1 -1 1", "j j -j", "j -j -j")),
    (NORM_SQRT12, ("1 1 1", "-1 1 -1", "1 1 -1", "-1 1 1")),
    (NORM_SQRT12, ("1 1 1", "-1 1 -1", "j j -j", "-j j j")),
]

# ----------------------------------------------------------------------------
# Four layers, 3GPP TS 38.211 Table 6.3.1.5-7
# ----------------------------------------------------------------------------

FOUR_LAYERS = [
    (NORM_HALF,    ("1 0 0 0", "0 1 0 0", "0 0 1 0", "0 0 0 1")),
    (NORM_SQRT8,   ("1 1 0 0", "0 0 1 1", "1 -1 0 0", "0 0 1 -1")),
    (NORM_SQRT8,   ("1 1 0 0", "0 0 1 1", "j -j 0 0", "0 0 j -j")),
    (NORM_QUARTER, ("1 1 1 1", "1 -1 1 -1", "1 1 -1 -1", "1 -1 -1 1")),
    (NORM_QUARTER, ("1 1 1 1", "1 -1 1 -1", "j j -j -j", "j -j -j j")),
]

TABLES = {
    1: ONE_LAYER,
    2: TWO_LAYERS,
    3: THREE_LAYERS,
    4: FOUR_LAYERS,
}

# ----------------------------------------------------------------------------
# Codebook subsets, 3GPP TS 38.214 clause 6.1.1.1
# ----------------------------------------------------------------------------

# Number of allowed TPMIs per layer count, counted from TPMI 0
SUBSET_FULL = 0
SUBSET_PARTIAL = 1
SUBSET_NONCOHERENT = 2

TPMI_COUNT = {
    SUBSET_FULL:        {1: 28, 2: 22, 3: 7, 4: 5},
    SUBSET_PARTIAL:     {1: 12, 2: 14, 3: 3, 4: 3},
    SUBSET_NONCOHERENT: {1: 4,  2: 6,  3: 1, 4: 1},
}


def subset_in_effect(subset):
    # CTRL.SUBSET 3 is reserved and decodes as non-coherent
    return SUBSET_NONCOHERENT if subset == 3 else subset


def tpmi_allowed(subset, layer_count, tpmi):
    return 0 <= tpmi < TPMI_COUNT[subset_in_effect(subset)][layer_count]


def matrix_entries(table, layer_count, tpmi):
    norm, rows = table[layer_count][tpmi]
    return norm, [row.split() for row in rows]


def pack_matrix(entries):
    matrix = 0
    for port, row in enumerate(entries):
        for layer, entry in enumerate(row):
            matrix |= ENTRY_CODES[entry] << (3 * (4 * port + layer))
    return matrix


def descriptor(subset, layer_count, tpmi):
    if not tpmi_allowed(subset, layer_count, tpmi):
        return 0, NORM_HALF
    norm, entries = matrix_entries(TABLES, layer_count, tpmi)
    return pack_matrix(entries), norm


def entry_code(matrix, port, layer):
    return (matrix >> (3 * (4 * port + layer))) & 0b111
