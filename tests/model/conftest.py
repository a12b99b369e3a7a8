# ============================================================================
# conftest.py  Fixtures of the model tests
# ============================================================================

import sys
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[2]
if str(REPOSITORY) not in sys.path:
    sys.path.insert(0, str(REPOSITORY))

from model.case_files import read_stream  # noqa: E402
from model.generate_cases import build_cases  # noqa: E402
from model.page_control import run  # noqa: E402

CASES_DIRECTORY = REPOSITORY / "tests" / "cases"
CASE_NAMES = ("halftone", "text", "pages", "short_tall", "status", "contexts", "small", "luma", "narrow",
              "dots")


@pytest.fixture(scope="session")
def built_cases():
    cases = {case.name: case for case in build_cases()}
    assert tuple(cases) == CASE_NAMES
    return cases


@pytest.fixture(scope="session")
def case_models():
    """The model run on the committed input files."""
    return {name: run(read_stream(CASES_DIRECTORY / name / "input.hex")) for name in CASE_NAMES}
