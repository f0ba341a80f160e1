import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_skip_cases
from make_port_cases import BUDGET, NCP_CARRIERS
from make_skip_cases import (BLOCKS, DATA, ECONOMY_IDLE, EXCLUDED, FULL_RATE_IDLE, FULL_SIZE, HELD_BANDS, HELD_SIZE,
                             PILOT, PLC, RUNS, held_bound, skip_terms)
from ncp_rx_model import NcpRxModel
from test_model import assert_regenerates, stored_words

NAMES = sorted(make_skip_cases.BUILDERS)
PACED = ["pointer_skip_full", "pointer_skip_economy"]


def symbols(words):
    found = []
    current = []
    for idle, kind, data in words:
        if kind == 0:
            current.append((idle, data >> 24 & 3))
        elif kind == 1 and current:
            found.append(current)
            current = []
    return found


def classes_of(symbol):
    return [sc_class for _, sc_class in symbol]


def field_start(classes):
    data = [index for index in range(len(classes) - 1, -1, -1) if classes[index] == DATA]
    return data[(BLOCKS + 1) * NCP_CARRIERS - 1]


def run_arguments(name):
    with open(os.path.join(make_skip_cases.CASES, name, "run.txt")) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == make_skip_cases.HEADER and len(lines) == 2
    return dict((argument[1:].split("=", 1) + [""])[:2] for argument in lines[1].split())


def model_of(name):
    model = NcpRxModel()
    model.run([(kind, data) for _, kind, data in stored_words(make_skip_cases.CASES, name)])
    return model


@pytest.mark.parametrize("name", NAMES)
def test_skip_cases_regenerate_identically(name, tmp_path):
    assert_regenerates(make_skip_cases, name, tmp_path, run=True)


@pytest.mark.parametrize("name", NAMES)
def test_every_field_needs_eight_iterations_a_codeword_and_is_kept(name):
    arguments = run_arguments(name)
    assert "pointer_check" in arguments and "plc_check" in arguments
    records = model_of(name).symbol_records
    assert records and all(record["converged"] and record["crc_good"] for record in records)
    assert all(len(record["blocks"]) == BLOCKS for record in records)
    assert all(record["iterations"] == 8 * (BLOCKS + 1) for record in records)


@pytest.mark.parametrize("name", [name for name in NAMES if name not in ("pointer_skip_runs", "pointer_skip_sparse")])
def test_band_and_pilots_lie_inside_every_field_span(name):
    for symbol in symbols(stored_words(make_skip_cases.CASES, name)):
        classes = classes_of(symbol)
        start = field_start(classes)
        band = [index for index, sc_class in enumerate(classes) if sc_class == EXCLUDED]
        assert band == list(range(band[0], band[0] + len(band)))
        assert band[0] > start
        assert PILOT in classes[start:]
        assert set(classes[start:]) == {DATA, PLC, PILOT, EXCLUDED}


def test_held_sweep_widens_the_band_and_holds_every_symbol():
    words = stored_words(make_skip_cases.CASES, "pointer_skip_held")
    found = symbols(words)
    assert all(idle == 0 for idle, _, _ in words)
    assert [len(symbol) for symbol in found] == [HELD_SIZE + band for band in HELD_BANDS]
    for band, symbol in zip(HELD_BANDS, found):
        classes = classes_of(symbol)
        size = len(classes)
        assert [index for index in range(size) if classes[index] == EXCLUDED] == list(range(size - 350 - band, size - 350))
        assert [index for index in range(size) if classes[index] == PLC] == list(range(50, 709, 7)) + [size - 126]
        assert classes.count(PILOT) == round(0.05 * size)
        assert field_start(classes) > 708
    firsts = [index for index, (_, kind, _) in enumerate(words) if kind == 0 and words[index - 1][1] != 0]
    assert len(firsts) == len(HELD_BANDS)
    for first in firsts:
        assert words[first - 2][1:] == (2, 1 << 28 | 1 << 16 | 1) and words[first - 1][1:] == (2, 0)
    layouts = [np.array(classes_of(symbol)) for symbol in found]
    assert int(run_arguments("pointer_skip_held")["pointer_budget"]) == held_bound(layouts) <= BUDGET
    messages = [tag for tag, _ in model_of("pointer_skip_held").beats if tag >> 14 == 1]
    assert len(messages) == 2 * len(HELD_BANDS)


@pytest.mark.parametrize("name, idle", [("pointer_skip_full", FULL_RATE_IDLE), ("pointer_skip_economy", ECONOMY_IDLE)])
def test_paced_cases_offer_every_subcarrier_at_the_real_rate(name, idle):
    words = stored_words(make_skip_cases.CASES, name)
    assert {word_idle for word_idle, kind, _ in words if kind == 0} == {idle}
    assert all(word_idle == 0 for word_idle, kind, _ in words if kind != 0)
    arguments = run_arguments(name)
    assert arguments["test"] == ("economy" if name.endswith("economy") else "workload")
    assert "rate_check" in arguments and int(arguments["pointer_budget"]) == BUDGET


def test_paced_cases_differ_in_the_pace_alone():
    full, economy = (stored_words(make_skip_cases.CASES, name) for name in PACED)
    assert [(kind, data) for _, kind, data in full] == [(kind, data) for _, kind, data in economy]


def test_paced_symbols_carry_the_band_plc_and_pilots_asked_for():
    found = symbols(stored_words(make_skip_cases.CASES, "pointer_skip_full"))
    assert [len(symbol) for symbol in found] == [FULL_SIZE] * 7
    for symbol in found:
        classes = classes_of(symbol)
        band = [index for index in range(FULL_SIZE) if classes[index] == EXCLUDED]
        assert band == list(range(FULL_SIZE - 701, FULL_SIZE - 401))
        plc = [index for index in range(FULL_SIZE) if classes[index] == PLC]
        assert len(plc) == 16 and plc[0] >= FULL_SIZE - 200 and plc[-1] == FULL_SIZE - 6
        assert classes.count(PILOT) == round(0.02 * FULL_SIZE)
    model = model_of("pointer_skip_full")
    assert model.mask == 15 and model.iterations == 8
    assert len([tag for tag, _ in model.beats if tag >> 14 == 1]) == 2
    assert any(tag >> 14 == 0 for tag, _ in model.beats)


def test_runs_case_spans_every_run_and_takes_the_bound():
    found = symbols(stored_words(make_skip_cases.CASES, "pointer_skip_runs"))
    assert len(found) == 1
    layout = np.array(classes_of(found[0]))
    start = field_start(list(layout))
    excluded = np.flatnonzero(layout == EXCLUDED)
    assert excluded[0] > start
    assert np.count_nonzero(np.diff(excluded) > 1) + 1 == RUNS
    runs, _ = skip_terms(layout)
    assert runs >= RUNS
    assert int(run_arguments("pointer_skip_runs")["pointer_budget"]) == held_bound([layout]) <= BUDGET


def span_layout(top):
    # a field of seven QPSK codewords below the given classes at the top
    return np.array([DATA] * ((BLOCKS + 1) * NCP_CARRIERS) + top)


def test_skip_terms_count_runs_that_fill_a_word_and_single_words():
    assert skip_terms(span_layout([])) == (0, 0)
    # 672 data fill words 0 to 133 and two slots of 134, so a run of 8 from 674 leaves word 135 whole
    assert skip_terms(span_layout([PILOT] * 8)) == (1, 0)
    assert skip_terms(span_layout([PILOT] * 3 + [DATA] + [PILOT] * 4)) == (0, 1)
    assert skip_terms(span_layout([PILOT] * 3 + [DATA] + [PILOT] * 9)) == (1, 1)


def test_sparse_case_puts_every_field_subcarrier_in_a_word_of_its_own():
    found = symbols(stored_words(make_skip_cases.CASES, "pointer_skip_sparse"))
    assert len(found) == 1
    classes = classes_of(found[0])
    start = field_start(classes)
    assert start >= make_skip_cases.SPARSE_SIZE - make_skip_cases.SPARSE_SPAN
    layout = np.array(classes)
    assert skip_terms(layout) == (0, (BLOCKS + 1) * NCP_CARRIERS)
    assert all(sum(sc_class == DATA for sc_class in classes[word:word + 5]) == 1
               for word in range(start - start % 5, len(classes), 5))
    assert run_arguments("pointer_skip_sparse")["pointer_budget"] == str(BUDGET)
