"""Register map: generator, consistency and agreement with the RTL"""

import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

import station_compare
import station_rtl as rtl_parse
from bubupo import regmap, regmap_gen

ROOT = Path(__file__).resolve().parents[2]


def read(path):
    return (ROOT / path).read_text()


def generator(*arguments):
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "sw"))
    command = [sys.executable, "-m", "bubupo.regmap_gen", *arguments]
    print("running", " ".join(command), flush=True)
    result = subprocess.run(command, capture_output=True, text=True, env=environment, cwd=ROOT)
    print(result.stdout, result.stderr, flush=True)
    return result


# Generator

def test_check_passes_on_committed_outputs():
    result = generator("--check")
    assert result.returncode == 0
    assert result.stdout.count("matches") == 2


def test_check_fails_on_a_changed_output(tmp_path):
    for path in (regmap_gen.PACKAGE, regmap_gen.DOCUMENT):
        (tmp_path / path).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / path, tmp_path / path)
    package = tmp_path / regmap_gen.PACKAGE
    package.write_text(package.read_text().replace("BOARD_LANE_RESET = 14'h0003",
                                                   "BOARD_LANE_RESET = 14'h0004"))
    result = generator("--check", "--root", str(tmp_path))
    assert result.returncode == 1
    assert "rtl/gen/regs_pkg.sv differs from the source" in result.stdout
    assert "doc/registers.rst matches" in result.stdout


def test_check_fails_on_a_missing_output(tmp_path):
    (tmp_path / regmap_gen.PACKAGE).parent.mkdir(parents=True)
    shutil.copy(ROOT / regmap_gen.PACKAGE, tmp_path / regmap_gen.PACKAGE)
    result = generator("--check", "--root", str(tmp_path))
    assert result.returncode == 1
    assert "doc/registers.rst is missing" in result.stdout


def test_outputs_say_they_are_generated():
    for path in (regmap_gen.PACKAGE, regmap_gen.DOCUMENT):
        head = "\n".join(read(path).splitlines()[:2])
        assert "generated" in head.lower() and "bubupo.regmap_gen" in head, path


def test_package_identifiers_are_unique():
    names = re.findall(r"localparam\s+(?:logic\s*\[[^\]]+\]|int)\s+(\w+)\s*=", regmap_gen.package_text())
    duplicates = sorted({name for name in names if names.count(name) > 1})
    assert not duplicates


def test_package_lints():
    result = subprocess.run(["verilator", "--lint-only", "-Wall", str(ROOT / regmap_gen.PACKAGE)],
                            capture_output=True, text=True)
    print(result.stdout, result.stderr)
    assert result.returncode == 0


# Consistency of the source

def test_blocks_do_not_overlap():
    spans = [(regmap.BOARD.address(), regmap.BOARD.span, "board")]
    for block in (regmap.LANE, regmap.EMMC):
        assert block.base + block.span <= regmap.LANE_STRIDE, block.name
        for socket in range(regmap.LANES):
            spans.append((block.address(socket), block.span, f"{block.name} {socket}"))
    spans.sort()
    for (start, size, name), (next_start, _, next_name) in zip(spans, spans[1:]):
        assert start + size <= next_start, f"{name} overlaps {next_name}"
    assert spans[-1][0] + spans[-1][1] <= 1 << 24


def test_registers_do_not_overlap():
    for block in regmap.BLOCKS:
        words = {}
        names = set()
        for register in block.registers:
            assert register.name not in names, register.name
            names.add(register.name)
            for word in range(register.offset, register.offset + register.count):
                assert word not in words, f"{block.name}.{register.name} overlaps {words[word]}"
                assert word < block.word_span() and word < 1 << block.address_bits, register.name
                words[word] = register.name


def test_fields_do_not_overlap_and_cover_the_reset_value():
    for block, register in regmap.registers():
        used = 0
        names = set()
        for item in register.fields:
            assert 0 <= item.lsb <= item.msb <= 31, f"{register.name}.{item.name}"
            assert not used & item.mask, f"{register.name}.{item.name} overlaps"
            assert item.name not in names
            names.add(item.name)
            used |= item.mask
            for entry in item.values:
                assert 0 <= entry.value < 1 << item.width
        assert register.reset & ~used == 0, f"{register.name} reset sets bits outside its fields"
        assert register.access in regmap.ACCESS
        assert all(item.access in ("",) + tuple(regmap.ACCESS) for item in register.fields)


def test_every_writable_register_says_what_a_write_meets():
    for block, register in regmap.registers():
        writable = register.access != regmap.RO or any(f.access for f in register.fields)
        if writable and block is not regmap.BOARD:
            hardware_written = register.side_effects or register.collision
            assert hardware_written, f"{block.name}.{register.name}"


def test_decode_inverts_address():
    for block, register in regmap.registers():
        sockets = range(regmap.LANES) if block.per_lane else (None,)
        for socket in sockets:
            for index in (0, register.count - 1):
                found = regmap.decode(register.address(socket, index))
                assert found == (block, socket, register, index)
    assert regmap.decode(0x010000 + 8 * 0x1000) is None
    assert regmap.decode(0x010002) is None


# Agreement with the RTL

def board_text():
    return read(regmap.BOARD.source)


def emmc_texts():
    return read("rtl/emmc/emmc_pkg.sv"), read("rtl/common/lane_pkg.sv"), read("rtl/emmc/emmc_regs.sv")


def test_board_ctrl_matches():
    found = station_compare.board(board_text())
    assert not found, "\n".join(found)


def test_emmc_matches():
    found = station_compare.emmc(*emmc_texts())
    assert not found, "\n".join(found)


# Each plant is a regular expression that must match once, and its replacement
BOARD_PLANTS = [
    (r"BOARD_LED: led <= reg_wdata", "BOARD_STATUS: led <= reg_wdata", "BOARD_LED is not written"),
    (r"(mdio_oe\s*<=\s*)reg_wdata\[2\]", r"\g<1>reg_wdata[3]", "written fields"),
    (r"phy_reset_n, mdio_in_sync,", "mdio_in_sync, phy_reset_n,", "MDIO read fields"),
    (r"(if \(board_rst\) begin\s*phy_reset_n\s*<=\s*)1'b0", r"\g<1>1'b1", "MDIO reset value"),
    (r"(BOARD_STATUS:\s*local_rdata <= )\{31'd0, sdram_ready\}", r"\g<1>{30'd0, sdram_ready, 1'b0}",
     "STATUS fields"),
]

EMMC_PLANTS = [
    ("package", r"(REG_STATUS\s*=\s*)8'h07", r"\g<1>8'h0F", "REG_STATUS is not word"),
    ("package", r"(RESPONSE_R2\s*=\s*)3'd3", r"\g<1>3'd5", "response_t"),
    ("package", r"logic refused;\s*logic busy_timeout;", "logic busy_timeout;\n    logic refused;",
     "RESULT.BUSY_TIMEOUT is not bit"),
    ("registers", r"error_synced, stopped_synced", "stopped_synced, error_synced",
     "REG_STATUS error_synced"),
    ("registers", r"(power_request\s*<=\s*)reg_wdata\[8\]", r"\g<1>reg_wdata[9]", "written fields"),
    ("registers", r"(launch\s*=\s*)reg_wdata\[31\]", r"\g<1>reg_wdata[30]", "launch bits"),
    ("registers", r"(busy_timeout_ms\s*<=\s*)BUSY_TIMEOUT_RESET", r"\g<1>'0", "BUSY_TIMEOUT.MS resets"),
]


def plant(text, pattern, replacement):
    changed, count = re.subn(pattern, replacement, text)
    assert count == 1, f"the plant {pattern!r} matched {count} times, update it"
    return changed


@pytest.mark.parametrize("pattern, replacement, message", BOARD_PLANTS)
def test_board_check_catches_a_planted_change(pattern, replacement, message):
    found = station_compare.board(plant(board_text(), pattern, replacement))
    print("\n".join(found))
    assert any(message in line for line in found)


@pytest.mark.parametrize("where, pattern, replacement, message", EMMC_PLANTS)
def test_emmc_check_catches_a_planted_change(where, pattern, replacement, message):
    texts = dict(zip(("package", "lane", "registers"), emmc_texts()))
    texts[where] = plant(texts[where], pattern, replacement)
    found = station_compare.emmc(texts["package"], texts["lane"], texts["registers"])
    print("\n".join(found))
    assert any(message in line for line in found)


def test_fabric_decodes_every_block():
    text = read("rtl/transport/reg_fabric.sv")
    params = rtl_parse.localparams(text)
    assert params["EMMC_BASE"] == regmap.EMMC.base
    lane = re.search(r"address_sync\[11:(\d+)\]\s*==\s*\d+'h0\)\s*begin\s*block\s*=\s*BLOCK_LANE", text)
    assert 1 << int(lane.group(1)) == regmap.LANE.span
    assert params["EMMC_SIZE"] == regmap.EMMC.span


def test_lane_registers_are_in_the_rtl():
    users = [path for path in (ROOT / "rtl").rglob("*.sv")
             if "gen" not in path.parts and "LANE_END_OFFSET" in path.read_text()]
    assert users, "no RTL file decodes the lane registers from regs_pkg"


def test_package_names_do_not_clash_with_other_packages():
    names = set(re.findall(r"localparam\s+(?:logic\s*\[[^\]]+\]|int)\s+(\w+)\s*=", regmap_gen.package_text()))
    clashes = []
    for path in sorted((ROOT / "rtl").rglob("*_pkg.sv")):
        if path.name == "regs_pkg.sv":
            continue
        text = rtl_parse.strip_comments(path.read_text())
        others = set(re.findall(r"\b(\w+)\s*=", text))
        clashes += [f"{path.name}: {name}" for name in sorted(names & others)]
    print(f"{len(names)} names against {len(list((ROOT / 'rtl').rglob('*_pkg.sv'))) - 1} packages")
    assert not clashes


def test_flash_controller_offsets_match_the_map():
    params = rtl_parse.localparams(read("rtl/flash/flash_pkg.sv"))
    offsets = {name: value for name, value in params.items()
               if name.startswith("FLASH_") and name != "FLASH_BLOCK"}
    print(f"{len(offsets)} flash offsets in the RTL")
    expected = {register.rtl_name: register.offset for register in regmap.SPI_FLASH.registers}
    assert offsets == expected
