# ----------------------------------------------------------------------------
# conftest.py    Puts the reference model on the import path
# ----------------------------------------------------------------------------

import pathlib
import sys

MODEL_DIR = pathlib.Path(__file__).resolve().parents[1] / "model"
sys.path.insert(0, str(MODEL_DIR))
