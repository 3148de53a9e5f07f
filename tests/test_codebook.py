# ----------------------------------------------------------------------------
# test_codebook.py    Structural checks of the typed-in codebook
# ----------------------------------------------------------------------------

import copy
import math

import pytest

import codebook
from codebook import NORM_HALF, NORM_QUARTER, NORM_SQRT12, NORM_SQRT8

ENTRY_VALUES = {"0": 0, "1": 1, "j": 1j, "-1": -1, "-j": -1j}

NORM_BY_CLASS = {
    "non-coherent": {1: NORM_HALF, 2: NORM_HALF, 3: NORM_HALF, 4: NORM_HALF},
    "partial":      {1: NORM_HALF, 2: NORM_HALF, 3: NORM_HALF, 4: NORM_SQRT8},
    "full":         {1: NORM_HALF, 2: NORM_SQRT8, 3: NORM_SQRT12, 4: NORM_QUARTER},
}

NORM_FACTOR = {
    NORM_HALF:    1 / 2,
    NORM_SQRT8:   1 / (2 * math.sqrt(2)),
    NORM_SQRT12:  1 / (2 * math.sqrt(3)),
    NORM_QUARTER: 1 / 4,
}

# Table 6.3.1.5-6 builds its partially coherent matrices from one column on a
# port pair and two columns on single ports, so their column norms differ.
UNEQUAL_COLUMNS = {(3, 1), (3, 2)}

ANTENNA_PAIRS = ({0, 2}, {1, 3})


# ----------------------------------------------------------------------------
# Property checker
# ----------------------------------------------------------------------------

def coherence_class(counts, layer_count, tpmi):
    if tpmi < counts[codebook.SUBSET_NONCOHERENT][layer_count]:
        return "non-coherent"
    if tpmi < counts[codebook.SUBSET_PARTIAL][layer_count]:
        return "partial"
    return "full"


def matrix_faults(layer_count, tpmi, norm, entries, coherence):
    name = f"{layer_count} layers TPMI {tpmi}"
    if len(entries) != 4 or any(len(row) != layer_count for row in entries):
        return [f"{name}: not 4 x {layer_count}"]
    if any(entry not in ENTRY_VALUES for row in entries for entry in row):
        return [f"{name}: unknown entry"]

    faults = []
    columns = [[ENTRY_VALUES[entries[p][l]] for p in range(4)] for l in range(layer_count)]
    nonzero_rows = [{p for p in range(4) if column[p] != 0} for column in columns]

    # Orthogonal columns of equal norm
    for a in range(layer_count):
        for b in range(a + 1, layer_count):
            if sum(x * y.conjugate() for x, y in zip(columns[a], columns[b])) != 0:
                faults.append(f"{name}: columns {a} and {b} not orthogonal")
    norms = {sum(abs(x) ** 2 for x in column) for column in columns}
    if len(norms) != 1 and (layer_count, tpmi) not in UNEQUAL_COLUMNS:
        faults.append(f"{name}: columns of unequal norm")

    # Coherence class
    single_port = all(len(rows) == 1 for rows in nonzero_rows)
    if coherence == "non-coherent":
        if not single_port:
            faults.append(f"{name}: non-coherent column with other than one nonzero entry")
        elif len({min(rows) for rows in nonzero_rows}) != layer_count:
            faults.append(f"{name}: non-coherent columns share a port")
    elif coherence == "partial":
        if not all(any(rows <= pair for pair in ANTENNA_PAIRS) and rows for rows in nonzero_rows):
            faults.append(f"{name}: partially coherent column off an antenna pair")
        if single_port:
            faults.append(f"{name}: partially coherent matrix is non-coherent")
    elif any(len(rows) != 4 for rows in nonzero_rows):
        faults.append(f"{name}: fully coherent matrix with a zero entry")

    if norm != NORM_BY_CLASS[coherence][layer_count]:
        faults.append(f"{name}: normalisation {norm} does not fit the {coherence} class")
    return faults


def codebook_faults(tables, counts):
    faults = []
    for layer_count, table in tables.items():
        if len(table) != counts[codebook.SUBSET_FULL][layer_count]:
            faults.append(f"{layer_count} layers: {len(table)} TPMIs in the table")
        if not (counts[codebook.SUBSET_NONCOHERENT][layer_count]
                <= counts[codebook.SUBSET_PARTIAL][layer_count]
                <= counts[codebook.SUBSET_FULL][layer_count]):
            faults.append(f"{layer_count} layers: subsets are not nested")

        seen = {}
        for tpmi in range(len(table)):
            norm, entries = codebook.matrix_entries(tables, layer_count, tpmi)
            coherence = coherence_class(counts, layer_count, tpmi)
            faults += matrix_faults(layer_count, tpmi, norm, entries, coherence)

            key = tuple(map(tuple, entries))
            if key in seen:
                faults.append(f"{layer_count} layers: TPMI {tpmi} repeats TPMI {seen[key]}")
            seen.setdefault(key, tpmi)
    return faults


def corrupted(edits, norm=None):
    tables = copy.deepcopy(codebook.TABLES)
    for layer_count, tpmi, port, layer, entry in edits:
        old_norm, rows = tables[layer_count][tpmi]
        cells = [row.split() for row in rows]
        cells[port][layer] = entry
        tables[layer_count][tpmi] = (old_norm, tuple(" ".join(row) for row in cells))
    if norm is not None:
        layer_count, tpmi, new_norm = norm
        tables[layer_count][tpmi] = (new_norm, tables[layer_count][tpmi][1])
    return tables


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

def test_typed_tables_have_the_standard_properties():
    assert codebook_faults(codebook.TABLES, codebook.TPMI_COUNT) == []


def test_tpmi_counts_per_subset():
    counts = {layers: len(table) for layers, table in codebook.TABLES.items()}
    assert counts == {1: 28, 2: 22, 3: 7, 4: 5}
    assert codebook.TPMI_COUNT[codebook.SUBSET_PARTIAL] == {1: 12, 2: 14, 3: 3, 4: 3}
    assert codebook.TPMI_COUNT[codebook.SUBSET_NONCOHERENT] == {1: 4, 2: 6, 3: 1, 4: 1}


CORRUPTIONS = [
    ("fully coherent columns not orthogonal", [(2, 14, 2, 1, "1")], "not orthogonal"),
    ("four-layer sign flip", [(4, 3, 3, 3, "-1")], "not orthogonal"),
    ("non-coherent column on two ports", [(1, 2, 0, 0, "1")], "other than one nonzero"),
    ("non-coherent columns on one port", [(2, 0, 1, 1, "0"), (2, 0, 0, 1, "1")], "share a port"),
    ("partial column across pairs", [(1, 5, 1, 0, "1")], "off an antenna pair"),
    ("partial matrix made non-coherent", [(2, 8, 2, 0, "0"), (2, 8, 3, 1, "0")], "is non-coherent"),
    ("fully coherent zero entry", [(1, 20, 3, 0, "0")], "zero entry"),
    ("duplicate matrix", [(1, 6, 2, 0, "-j")], "repeats"),
]


@pytest.mark.parametrize("edits, expected",
                         [(edits, expected) for _, edits, expected in CORRUPTIONS],
                         ids=[name for name, _, _ in CORRUPTIONS])
def test_checker_reports_a_corrupted_entry(edits, expected):
    faults = codebook_faults(corrupted(edits), codebook.TPMI_COUNT)
    assert any(expected in fault for fault in faults), faults


def test_checker_reports_a_wrong_normalisation():
    faults = codebook_faults(corrupted([], norm=(3, 4, NORM_HALF)), codebook.TPMI_COUNT)
    assert any("normalisation" in fault for fault in faults), faults


def test_norm_constants_round_the_factors():
    for norm, factor in NORM_FACTOR.items():
        assert codebook.NORM_K[norm] == round(factor * 2 ** 15)


# ----------------------------------------------------------------------------
# Descriptor packing
# ----------------------------------------------------------------------------

def test_descriptor_packs_entries_by_port_and_layer():
    matrix, norm = codebook.descriptor(codebook.SUBSET_FULL, 4, 0)
    assert norm == NORM_HALF
    assert matrix == sum(0b100 << (3 * (4 * p + p)) for p in range(4))

    matrix, norm = codebook.descriptor(codebook.SUBSET_FULL, 2, 15)
    assert norm == NORM_SQRT8
    assert codebook.entry_code(matrix, 2, 0) == 0b101
    assert codebook.entry_code(matrix, 3, 1) == 0b111
    assert matrix < 1 << 48


def test_descriptor_leaves_unused_layers_zero():
    for layer_count, table in codebook.TABLES.items():
        for tpmi in range(len(table)):
            matrix, _ = codebook.descriptor(codebook.SUBSET_FULL, layer_count, tpmi)
            for port in range(4):
                for layer in range(layer_count, 4):
                    assert codebook.entry_code(matrix, port, layer) == 0


@pytest.mark.parametrize("subset", [0, 1, 2, 3])
def test_disallowed_tpmi_gives_zero_matrix(subset):
    effective = codebook.subset_in_effect(subset)
    for layer_count in range(1, 5):
        count = codebook.TPMI_COUNT[effective][layer_count]
        for tpmi in range(32):
            matrix, _ = codebook.descriptor(subset, layer_count, tpmi)
            assert (matrix != 0) == (tpmi < count)
