# ============================================================================
# conftest.py : import path of the reference model
# ============================================================================

import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPOSITORY / "model"))
