"""Pin constraints: the generator reproduces the committed file and the
checker passes it, then rejects each broken copy for the right reason."""

import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("BUILD_DIR", ROOT / "build")) / "top_io" / "lpf"
LPF = ROOT / "constraints" / "board.lpf"
TOP = ROOT / "rtl" / "top" / "kbgs_top.sv"

sys.path.insert(0, str(ROOT / "scripts"))
import check_lpf  # noqa: E402


def run_checker(*args):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "check_lpf.py"), *args],
                          capture_output=True, text=True, cwd=ROOT)


def ball_with(function):
    balls = check_lpf.load_balls(check_lpf.find_database(None))
    return next(b for b, info in balls.items() if function in info["functions"])


def site_of(text, port):
    return re.search(rf'LOCATE COMP "{re.escape(port)}" SITE "(\w+)";', text).group(1)


def move(text, port, ball):
    return re.sub(rf'(LOCATE COMP "{re.escape(port)}" SITE )"\w+";', rf'\1"{ball}";', text)


def swap(text, first, second):
    a, b = site_of(text, first), site_of(text, second)
    return move(move(text, first, b), second, a)


def drop_line(text, start):
    return "\n".join(line for line in text.splitlines() if not line.startswith(start)) + "\n"


def free_ball(text, bank):
    balls = check_lpf.load_balls(check_lpf.find_database(None))
    used = set(re.findall(r'SITE "(\w+)"', text))
    return next(b for b, info in sorted(balls.items()) if info["bank"] == bank and b not in used)


BROKEN = {
    "ball used twice": (lambda t: move(t, "sd0_dq[1]", site_of(t, "sd0_dq[0]")), "already holds"),
    "port without a ball": (lambda t: drop_line(t, 'LOCATE COMP "spi_miso"'), "spi_miso: 0 LOCATE"),
    "ball outside the package": (lambda t: move(t, "cam3_data[2]", "Z99"), "not in CABGA756"),
    "unknown port": (lambda t: t + 'LOCATE COMP "spare" SITE "A2";\n', "spare: LOCATE for a port"),
    "unparsed line": (lambda t: t + "LOCATE COMP cam0_clk SITE C17\n", "cannot parse"),
    "camera clock off PCLK": (lambda t: swap(t, "cam0_clk", "cam0_data[5]"), "is not a PCLK input"),
    "reference off the PLL input": (lambda t: swap(t, "ref_clk", "cam1_data[15]"), "not a PLL reference"),
    "missing clock frequency": (lambda t: drop_line(t, 'FREQUENCY PORT "rgmii_rxc"'), "without one FREQUENCY"),
    "wrong clock frequency": (lambda t: t.replace('"cam2_clk" 74.25 MHZ', '"cam2_clk" 27 MHZ'), "expected 74.25"),
    "mixed VCCIO": (lambda t: t.replace('PORT "cam1_data[3]" IO_TYPE=LVCMOS18', 'PORT "cam1_data[3]" IO_TYPE=LVCMOS33'),
                    "mixed VCCIO"),
    "output without drive": (lambda t: t.replace('"sd2_a[3]" IO_TYPE=LVCMOS33 DRIVE=8', '"sd2_a[3]" IO_TYPE=LVCMOS33'),
                             "output without DRIVE"),
    "flash pin in bank 8": (lambda t: move(t, "rst_n", ball_with("CSSPIN")), "configuration flash pin"),
    "input on the slave select": (lambda t: swap(t, "spi_sck", "sd1_a[11]"), "has a configuration role"),
    "DQ byte split": (lambda t: swap(t, "sd2_dq[0]", "sd2_dq[8]"), "spread over DQS groups"),
    "outside the bank plan": (lambda t: move(t, "cam2_data[0]", free_ball(t, 0)), "the plan allows [1]"),
}


@pytest.fixture(scope="module")
def committed():
    assert LPF.is_file(), "constraints/board.lpf is missing"
    return LPF.read_text()


def test_generator_reproduces_committed_file(committed):
    BUILD.mkdir(parents=True, exist_ok=True)
    fresh = BUILD / "regenerated.lpf"
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "gen_lpf.py"), "--output", str(fresh)],
                            capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0, result.stderr
    assert fresh.read_text() == committed


def test_committed_file_passes():
    result = run_checker()
    assert result.returncode == 0, result.stdout + result.stderr
    assert "318 port bits on 318 balls" in result.stdout


@pytest.mark.parametrize("case", sorted(BROKEN))
def test_broken_copy_fails(committed, case):
    mutate, message = BROKEN[case]
    broken = mutate(committed)
    assert broken != committed
    BUILD.mkdir(parents=True, exist_ok=True)
    path = BUILD / (case.replace(" ", "_") + ".lpf")
    path.write_text(broken)
    result = run_checker("--lpf", str(path))
    assert result.returncode != 0, f"{case} passed the checker"
    assert message in result.stdout, result.stdout


def test_port_added_to_top_level_fails():
    BUILD.mkdir(parents=True, exist_ok=True)
    top = BUILD / "kbgs_top_extra_port.sv"
    top.write_text(TOP.read_text().replace("    input  wire        rst_n,",
                                           "    input  wire        rst_n,\n    input  wire        test_mode,"))
    result = run_checker("--top", str(top))
    assert result.returncode != 0
    assert "test_mode: 0 LOCATE" in result.stdout


def test_missing_database_fails():
    result = run_checker("--database", str(BUILD / "no_database_here"))
    assert result.returncode != 0
    assert "no LFE5U-85F iodb.json" in result.stdout + result.stderr
