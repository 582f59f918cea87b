# ============================================================================
# conftest.py : puts the model package on the import path
# ============================================================================

import sys
from pathlib import Path

MODEL_DIRECTORY = Path(__file__).resolve().parents[2] / "model"
sys.path.insert(0, str(MODEL_DIRECTORY))
