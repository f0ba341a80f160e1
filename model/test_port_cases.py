import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_port_cases
from make_port_cases import BUDGET, NCP_CARRIERS, PLC_PER_SYMBOL
from ncp_rx_model import NcpRxModel
from test_model import assert_regenerates, stored_words

NAMES = sorted(make_port_cases.BUILDERS)


def symbols(words):
    found = []
    current = []
    for _, kind, data in words:
        if kind == 0:
            current.append(data >> 24 & 3)
        elif kind == 1 and current:
            found.append(current)
            current = []
    return found


def run_arguments(name):
    with open(os.path.join(make_port_cases.CASES, name, "run.txt")) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == make_port_cases.HEADER and len(lines) == 2
    return dict((argument[1:].split("=", 1) + [""])[:2] for argument in lines[1].split())


def model_of(name):
    model = NcpRxModel()
    model.run([(kind, data) for _, kind, data in stored_words(make_port_cases.CASES, name)])
    return model


@pytest.mark.parametrize("name", NAMES)
def test_port_cases_regenerate_identically(name, tmp_path):
    assert_regenerates(make_port_cases, name, tmp_path, run=True)


@pytest.mark.parametrize("name", NAMES)
def test_every_symbol_is_kept_and_the_case_asks_for_a_check(name):
    arguments = run_arguments(name)
    assert "plc_check" in arguments or "pointer_check" in arguments
    records = model_of(name).symbol_records
    assert records and all(record["converged"] and record["crc_good"] for record in records)


@pytest.mark.parametrize("name", ["plc_density", "plc_density_limit15"])
def test_density_cases_carry_sixteen_plc_subcarriers_below_the_field_back_to_back(name):
    words = stored_words(make_port_cases.CASES, name)
    found = symbols(words)
    assert all(idle == 0 for idle, _, _ in words)
    for classes in found:
        assert classes.count(1) == PLC_PER_SYMBOL
        top = len(classes) - 1 - classes[::-1].index(1)
        assert top < len(classes) - 2 * NCP_CARRIERS
    messages = [tag for tag, _ in model_of(name).beats if tag >> 14 == 1]
    assert len(messages) == 2 * len(found) * PLC_PER_SYMBOL // 96
    assert all(tag >> 11 & 1 for tag in messages)


def test_reset_limit_case_subscribes_every_profile_with_sixteen_plc_subcarriers_back_to_back():
    words = stored_words(make_port_cases.CASES, "plc_density_limit8")
    found = symbols(words)
    assert len(found) == 120 and all(idle == 0 for idle, _, _ in words)
    assert all(classes.count(1) == PLC_PER_SYMBOL for classes in found)
    model = model_of("plc_density_limit8")
    assert model.mask == 15 and model.iterations == 8
    messages = [tag for tag, _ in model.beats if tag >> 14 == 1]
    assert len(messages) == 2 * len(found) * PLC_PER_SYMBOL // 96
    assert any(tag >> 14 == 0 for tag, _ in model.beats)


def test_queued_case_pairs_slow_fields_with_short_symbols():
    records = model_of("pointer_queued").symbol_records
    assert [len(record["blocks"]) for record in records] == [6, 1] * 3
    assert [record["iterations"] for record in records] == [56, 2] * 3
    assert all(record["subcarriers"] == 1500 for record in records[::2])
    assert all(300 <= record["subcarriers"] <= 600 for record in records[1::2])


def test_late_end_of_symbol_follows_its_last_subcarrier_after_1000_cycles():
    words = stored_words(make_port_cases.CASES, "pointer_late_eos")
    ends = [(index, idle) for index, (idle, kind, _) in enumerate(words) if kind == 1]
    assert [idle for _, idle in ends] == [0, 1000, 0]
    assert words[ends[1][0] - 1][1] == 0
    assert len(symbols(words)[1]) == 800


def test_budget_case_ends_its_plc_codeword_25_subcarriers_before_the_worst_field_ends():
    arguments = run_arguments("pointer_budget")
    assert int(arguments["pointer_budget"]) == BUDGET
    found = symbols(stored_words(make_port_cases.CASES, "pointer_budget"))
    assert sum(classes.count(1) for classes in found) == 96
    last = found[-1]
    assert len(last) - 1 - (len(last) - 1 - last[::-1].index(1)) == 25
    records = model_of("pointer_budget").symbol_records
    assert len(records[-1]["blocks"]) == 6 and records[-1]["iterations"] == 56
