# Committed testbench cases against their generator

import pytest

from model import make_cases
from model.searcher import package_lanes
from model.timing import Envelope


@pytest.mark.parametrize("make", make_cases.CASES, ids=lambda make: make.__name__)
def test_case_files_up_to_date(make):
    lanes = package_lanes()
    case = make(lanes)
    print(f"rebuild case {case.name} at LANES = {lanes}")
    nominal = make_cases.variants(lanes, case.random_ready)[0]
    trace = Envelope(case.chips, case.entries, lanes, nominal,
                     check_counts=case.check_counts).run()
    folder = make_cases.ROOT / "tests" / "cases" / case.name
    for name, lines in make_cases.case_files(case, trace).items():
        path = folder / name
        assert path.exists(), f"{path} is missing, run model/make_cases.py"
        text = path.read_text()
        assert text.splitlines()[0] == make_cases.HEADER
        assert text == "\n".join(lines) + "\n", f"{path} is out of date, run model/make_cases.py"
