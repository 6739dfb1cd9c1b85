"""Top-level testbench: the models against a loopback stand-in, the PLL
model settings against the synthesis wrappers, and the CI scenario set
against the real device. BUBUPO_FULL=1 runs the full set instead."""

import os
import re
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
RESULT = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)
FULL = os.environ.get("BUBUPO_FULL") == "1"


def run(command, timeout, **options):
    """Run a command in its own process group, so that a time-out ends the
    scenarios and simulators it started as well."""
    print("running", " ".join(str(c) for c in command), flush=True)
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True,
                               cwd=ROOT, start_new_session=True, **options)
    try:
        stdout, stderr = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        stdout, stderr = process.communicate()
        stdout += f"\ntime-out after {timeout} s\n"
    print(stdout[-12000:], stderr[-4000:], flush=True)
    return subprocess.CompletedProcess(command, process.returncode, stdout, stderr)


def counts(result):
    found = RESULT.findall(result.stdout)
    assert found, "no pass line"
    return tuple(int(n) for n in found[-1])


def make(target, timeout=1800):
    result = run(["make", "-C", "tb/top", target], timeout)
    assert result.returncode == 0, f"make {target} failed"


def pll_settings(path):
    """EHXPLLL settings of a synthesis wrapper, or the model's equivalents."""
    text = path.read_text()
    values = dict((k, int(v)) for k, v in re.findall(r"\.(\w+)\s*\(\s*(\d+)\s*\)", text))
    phases = dict((k, (int(a), int(b))) for k, a, b in
                  re.findall(r"\.(PHASE\d)\s*\(\s*(\d+)\s*\*\s*8\s*\+\s*(\d+)\s*\)", text))
    return values, phases


def test_pll_models_match_wrappers():
    for name in ("pll_eth", "pll_sys", "pll_emmc"):
        rtl, _ = pll_settings(ROOT / "rtl/clocking" / f"{name}.sv")
        model, phases = pll_settings(ROOT / "tb/top/models" / f"{name}.sv")
        assert model["CLKI_DIV"] == rtl["CLKI_DIV"], name
        assert model["CLKFB_DIV"] == rtl["CLKFB_DIV"], name
        assert model["FEEDBACK_DIV"] == rtl["CLKOP_DIV"], name
        # The model's outputs in port order against the wrapper's output pins
        text = (ROOT / "rtl/clocking" / f"{name}.sv").read_text()
        ports = re.findall(r"output\s+logic\s+(clk_\w+)", text)
        pins = {port: pin for pin, port in re.findall(r"\.(CLKO\w+)\s*\((clk_\w+)\)", text)}
        for index, port in enumerate(ports):
            pin = pins[port]
            assert model[f"DIV{index}"] == rtl[f"{pin}_DIV"], (name, port)
            assert phases[f"PHASE{index}"] == (rtl[f"{pin}_CPHASE"], rtl[f"{pin}_FPHASE"]), (name, port)


def test_models_selftest():
    make("selftest")
    result = run([sys.executable, str(HERE / "selftest.py")], 600)
    passed, failed = counts(result)
    assert result.returncode == 0 and failed == 0 and passed > 0
    # The comparison must catch one altered frame
    result = run([sys.executable, str(HERE / "selftest.py"), "--break-compare"], 600)
    passed, failed = counts(result)
    assert result.returncode != 0 and failed == 1


def test_scenarios():
    make("sim")
    result = run([sys.executable, str(HERE / "run.py"), "--set", "full" if FULL else "ci"],
                 36000 if FULL else 2400)
    passed, failed = counts(result)
    assert result.returncode == 0 and failed == 0 and passed > 0, f"{failed} scenarios failed"
