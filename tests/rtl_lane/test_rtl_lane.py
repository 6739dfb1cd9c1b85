"""Lane data path testbenches: lint, the window copier alone, the dispatcher
alone, and the dispatcher to output stage path against the reference model.
Set BUBUPO_FULL=1 for more seeds and larger vectors."""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "lane"
FULL = os.environ.get("BUBUPO_FULL") == "1"

PACKAGES = ["rtl/common/lane_pkg.sv", "rtl/lane/lane_path_pkg.sv"]
UNITS = ["lane_fifo", "byte_fifo", "window_copier", "forward_decoder", "dispatcher",
         "command_merge", "output_stage", "lane_datapath"]
SOURCES = [str(ROOT / p) for p in PACKAGES] + [str(ROOT / "rtl/lane" / f"{u}.sv") for u in UNITS]
RESULT = re.compile(r"^(\d+) passed, (\d+) failed$", re.MULTILINE)


def run(command, **options):
    print("running", " ".join(str(c) for c in command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, **options)
    print(result.stdout[-6000:], result.stderr[-3000:], flush=True)
    return result


def generate(script, output, *arguments):
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "sw"))
    result = run([sys.executable, str(ROOT / "tb/lane" / script), str(output), *arguments],
                 env=environment)
    assert result.returncode == 0, f"{script} failed"
    return output


def verilate(name, top, sources):
    directory = BUILD / f"{name}_obj"
    result = run(["verilator", "--cc", "--exe", "--build", "-O2", "-j", "4",
                  str(ROOT / "tb/lane/lint.vlt"), "-Mdir", str(directory), "--top-module", top,
                  *sources, "-o", name])
    assert result.returncode == 0, f"building {name} failed"
    return directory / name


def check_bench(binary, vectors, seed, stall):
    result = run([str(binary), str(vectors), str(seed), str(stall)])
    counts = RESULT.findall(result.stdout)
    assert counts, "testbench printed no pass line"
    passed, failed = (int(n) for n in counts[-1])
    assert result.returncode == 0 and failed == 0 and passed > 0, \
        f"{failed} failed, {passed} passed, exit {result.returncode}"


@pytest.fixture(scope="module")
def copier_bench():
    BUILD.mkdir(parents=True, exist_ok=True)
    streams = "60" if FULL else "20"
    vectors = generate("copier_vectors.py", BUILD / "copier_vectors.txt", "--streams", streams)
    binary = verilate("copier_tb", "copier_tb_top",
                      SOURCES[:3] + [str(ROOT / "rtl/lane/window_copier.sv"),
                                     str(ROOT / "tb/lane/copier_tb_top.sv"),
                                     str(ROOT / "tb/lane/copier_tb.cpp")])
    return binary, vectors


@pytest.fixture(scope="module")
def dispatcher_bench():
    BUILD.mkdir(parents=True, exist_ok=True)
    streams = "24" if FULL else "8"
    vectors = generate("dispatcher_vectors.py", BUILD / "dispatcher_vectors.txt", "--streams", streams)
    binary = verilate("dispatcher_tb", "dispatcher_tb_top",
                      SOURCES[:2] + [str(ROOT / "rtl/lane/dispatcher.sv"),
                                     str(ROOT / "tb/lane/dispatcher_tb_top.sv"),
                                     str(ROOT / "tb/lane/dispatcher_tb.cpp")])
    return binary, vectors


@pytest.fixture(scope="module")
def lane_bench():
    BUILD.mkdir(parents=True, exist_ok=True)
    vectors = generate("lane_vectors.py", BUILD / "lane_vectors.txt")
    binary = verilate("lane_tb", "lane_datapath", SOURCES + [str(ROOT / "tb/lane/lane_tb.cpp")])
    return binary, vectors


def test_lint():
    result = run(["verilator", "--lint-only", "-Wall", str(ROOT / "tb/lane/lint.vlt"), *SOURCES,
                  "--top-module", "lane_datapath"])
    assert result.returncode == 0, "lint warnings"


COPIER_RUNS = [(1, 0.0), (2, 0.3), (3, 0.7)] + ([(s, 0.5) for s in range(4, 12)] if FULL else [])
DISPATCHER_RUNS = [(1, 0.0), (2, 0.4)] + ([(s, 0.5) for s in range(3, 10)] if FULL else [])
LANE_RUNS = [(1, 0.0), (2, 0.3), (3, 0.6)] + ([(s, 0.4) for s in range(4, 16)] if FULL else [])


@pytest.mark.parametrize("seed,stall", COPIER_RUNS)
def test_copier(copier_bench, seed, stall):
    binary, vectors = copier_bench
    check_bench(binary, vectors, seed, stall)


@pytest.mark.parametrize("seed,stall", DISPATCHER_RUNS)
def test_dispatcher(dispatcher_bench, seed, stall):
    binary, vectors = dispatcher_bench
    check_bench(binary, vectors, seed, stall)


@pytest.mark.parametrize("seed,stall", LANE_RUNS)
def test_lane(lane_bench, seed, stall):
    binary, vectors = lane_bench
    check_bench(binary, vectors, seed, stall)


@pytest.mark.skipif(not FULL, reason="full run only, BUBUPO_FULL=1")
@pytest.mark.parametrize("seed", [11, 12, 13])
def test_lane_other_vectors(seed):
    BUILD.mkdir(parents=True, exist_ok=True)
    vectors = generate("lane_vectors.py", BUILD / f"lane_vectors_{seed}.txt", "--seed", str(seed))
    binary = BUILD / "lane_tb_obj" / "lane_tb"
    if not binary.exists():
        binary = verilate("lane_tb", "lane_datapath", SOURCES + [str(ROOT / "tb/lane/lane_tb.cpp")])
    check_bench(binary, vectors, seed, 0.4)
