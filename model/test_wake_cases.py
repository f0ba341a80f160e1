import os
import subprocess
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_wake_cases
from make_wake_cases import GAP, SOFT_DELAYS, SWITCH_DELAY, SWITCH_GAP
from test_model import assert_regenerates, stored_words

NAMES = sorted(make_wake_cases.BUILDERS)


def packet_headers(words):
    headers = []
    left = 0
    for index, (_, kind, data) in enumerate(words):
        if kind != 2:
            continue
        if left:
            left -= 1
        else:
            headers.append(index)
            left = data & 0xFFFF
    return headers


def run_arguments(name):
    with open(os.path.join(make_wake_cases.CASES, name, "run.txt")) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == make_wake_cases.HEADER and len(lines) == 2
    return dict(argument[1:].split("=", 1) for argument in lines[1].split())


@pytest.mark.parametrize("name", NAMES)
def test_wake_cases_regenerate_identically(name, tmp_path):
    assert_regenerates(make_wake_cases, name, tmp_path, run=True)


@pytest.mark.parametrize("name", NAMES)
def test_every_case_asks_for_its_wake_up_points(name):
    needs = {key: int(value) for key, value in run_arguments(name).items() if key.startswith("need_")}
    assert needs and all(count > 0 for count in needs.values())


def test_reset_falls_inside_a_symbol_and_the_case_starts_with_a_subcarrier():
    words = stored_words(make_wake_cases.CASES, "wake_rst_n")
    arguments = run_arguments("wake_rst_n")
    reset_word = int(arguments["reset_word"])
    assert arguments["test"] == "resets"
    assert words[0][1] == 0
    assert all(kind == 0 for _, kind, _ in words[reset_word - 10:reset_word + 10])


def test_a_word_follows_each_soft_reset_after_each_delay():
    words = stored_words(make_wake_cases.CASES, "wake_soft_reset")
    resets = [index for index, (_, kind, data) in enumerate(words) if kind == 2 and data >> 31
              and words[index - 1][1:] == (2, 1 << 28 | 1)]
    assert len(resets) == len(SOFT_DELAYS) + 1
    assert [words[index + 1][0] for index in resets] == list(SOFT_DELAYS) + [0]
    assert [words[index - 1][0] for index in resets] == [GAP] + [make_wake_cases.SHORT_GAP] * len(SOFT_DELAYS)
    assert words[resets[-1] + 1][1] == 0


def test_gap_words_follow_the_long_gaps():
    words = stored_words(make_wake_cases.CASES, "wake_gap")
    after = [kind for idle, kind, _ in words if idle == GAP]
    assert after == [0, 1, 2, 3, 0]


def test_switches_fall_inside_gaps_with_the_writer_idle():
    words = stored_words(make_wake_cases.CASES, "wake_switch")
    arguments = run_arguments("wake_switch")
    for number, delay in enumerate(SWITCH_DELAY, start=1):
        word = int(arguments[f"switch_word_{number}"])
        assert int(arguments[f"switch_delay_{number}"]) == delay
        assert words[word][0] == SWITCH_GAP > delay + 10000
        assert words[word - 1][1] == 1


def test_plc_case_gives_a_message_a_symbol():
    with open(os.path.join(make_wake_cases.CASES, "wake_plc", "expect.hex")) as handle:
        tags = [int(line, 16) >> 200 for line in handle.read().splitlines()[1:]]
    plc = [tag for tag in tags if tag >> 14 == 1]
    assert len(plc) == 6 and [tag & 0x7FF for tag in plc] == [0, 0, 1, 1, 2, 2]


def test_table_packets_follow_gaps_and_change_the_loading():
    words = stored_words(make_wake_cases.CASES, "wake_table")
    headers = [index for index in packet_headers(words) if words[index][2] >> 28 == 2]
    assert len(headers) == 6
    assert [words[index][0] for index in headers[4:]] == [GAP, GAP]
    assert all(words[index][2] >> 24 & 3 == 1 for index in headers[4:])
    assert words[headers[4] + 1][2] == 0x22222222
    assert words[headers[5] + 1][2] == 0x33333333


def test_gap_option_shortens_every_long_gap(tmp_path):
    subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), "make_wake_cases.py"),
                    "wake_gap", "--gap", "50", "--out", str(tmp_path)], check=True, capture_output=True)
    with open(os.path.join(tmp_path, "wake_gap", "stim.hex")) as handle:
        idles = [int(line, 16) >> 34 for line in handle.read().splitlines()[1:]]
    assert idles.count(50) == 5 and GAP not in idles
