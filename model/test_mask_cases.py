import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases
import make_mask_cases
from ncp_rx_model import read_stim
from test_model import assert_regenerates

NAMES = sorted(make_mask_cases.BUILDERS)


def stored(name, file_name):
    with open(os.path.join(make_mask_cases.CASES, name, file_name)) as handle:
        return handle.read().splitlines()[1:]


@pytest.mark.parametrize("name", NAMES)
def test_mask_cases_regenerate_identically(name, tmp_path):
    assert_regenerates(make_mask_cases, name, tmp_path)


@pytest.mark.parametrize("name", NAMES)
def test_mask_is_cleared_between_the_codeword_symbols(name):
    words = read_stim(os.path.join(make_mask_cases.CASES, name, "stim.hex"))
    ends = [index for index, (kind, _) in enumerate(words) if kind == 1]
    clear = [index for index, (kind, data) in enumerate(words)
             if kind == 2 and data == make_cases.register0(0x0) and words[index - 1] == (2, 1 << 28 | 1)]
    assert len(ends) == 4 and len(clear) == 1
    assert ends[1] < clear[0] < ends[2]
    assert all(kind != 0 for kind, _ in words[ends[1] + 1:clear[0]])


@pytest.mark.parametrize("name", NAMES)
def test_spanning_codeword_reaches_its_last_beat(name):
    beats = [int(line, 16) for line in stored(name, "expect.hex")]
    llr = [beat >> 200 for beat in beats if beat >> 214 == 0]
    firsts = [index for index, tag in enumerate(llr) if tag >> 13 & 1]
    assert len(firsts) == 2
    span = llr[firsts[1]:]
    assert [tag >> 10 & 3 for tag in span] == [1] * len(span)
    assert [tag >> 6 & 7 for tag in span] == [1] * len(span)
    assert span[-1] >> 12 & 1 and not span[-1] >> 9 & 1
    assert sum(tag & 0x3F for tag in span) == 16200
