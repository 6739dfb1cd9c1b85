"""Transport RTL: testbench run and planted-bug checks"""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parents[2]
TB = REPO / "tb" / "transport"
BUILD = REPO / "build" / "transport"

# Each planted bug breaks one rule of the transport document, and the
# testbench must fail on it: (name, file, original text, planted text, test)
PLANTED = [
    ("no_tag_check", "rtl/transport/transport_rx.sv",
     "rule_tag    <= entry.tag == msg_byte3 &&", "rule_tag    <= ", "test_data_rules"),
    ("reload_before_fresh", "rtl/transport/socket_table.sv",
     "picked_view.active && picked_fresh &&", "picked_view.active &&", "test_eth_reset_stale_offset"),
    ("sequence_only_replay", "rtl/transport/transport_rx.sv",
     "replay       <= same_session && cache_valid", "replay       <= cache_valid",
     "test_registers"),
    ("rx_reset_loses_commit", "rtl/eth/frame_fifo.sv",
     "        wptr     <= cptr;\n        in_frame <= 1'b0;",
     "        wptr     <= wr_rst ? rptr_w : cptr;\n        if (wr_rst) cptr <= rptr_w;\n        in_frame <= 1'b0;",
     "test_rx_reset_mid_frame"),
]


def build(out, root=REPO):
    for tool in ("verilator", "make", "g++"):
        assert shutil.which(tool), f"{tool} not found"
    print(f"building testbench in {out}", flush=True)
    result = subprocess.run(["sh", str(TB / "build.sh"), str(out), str(root)], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    return out / "obj" / "tb_transport"


def run(binary, select=None):
    command = [sys.executable, str(TB / "run_tb.py"), str(binary)]
    if select:
        command += ["-k", select]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    print(result.stdout, flush=True)
    match = re.search(r"^(\d+) passed, (\d+) failed$", result.stdout, re.MULTILINE)
    return result.returncode, match, result.stdout + result.stderr


def test_transport_testbench():
    binary = build(BUILD / "sim")
    code, match, output = run(binary)
    assert match, "no pass line in the testbench output\n" + output
    assert code == 0 and int(match.group(2)) == 0, output
    assert int(match.group(1)) >= 21, output


@pytest.mark.parametrize("name,path,original,planted,select", PLANTED, ids=[p[0] for p in PLANTED])
def test_planted_bug_is_caught(name, path, original, planted, select):
    root = BUILD / "planted" / name
    if root.exists():
        shutil.rmtree(root)
    shutil.copytree(REPO / "rtl", root / "rtl")
    target = root / path
    text = target.read_text()
    assert text.count(original) == 1, f"{path} no longer holds the line the bug is planted in"
    target.write_text(text.replace(original, planted))
    binary = build(root / "sim", root)
    code, match, output = run(binary, select)
    assert match, "no pass line in the testbench output\n" + output
    assert code != 0 and int(match.group(2)) >= 1, f"planted bug {name} was not caught\n" + output
