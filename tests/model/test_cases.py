# ============================================================================
# test_cases.py : committed case folders and their check
# ============================================================================

import shutil
import subprocess
import sys

import pytest

from conftest import REPOSITORY
from poteau_model.casefile import check_folder, read_case, read_hex, render_case

CASES = REPOSITORY / "tests" / "cases"
GENERATOR = CASES / "generate.py"
NAMES = ("layer64", "short3", "advance", "extremes", "long3", "handover", "errors")


def generator(*arguments):
    return subprocess.run([sys.executable, str(GENERATOR), *arguments],
                          capture_output=True, text=True, timeout=300)


def config(name):
    return read_hex(CASES / name / "config.hex", 8, 9)


# ----------------------------------------------------------------------------
# Committed files
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", NAMES)
def test_inputs_reproduce_expectations(name):
    assert check_folder(CASES / name, render_case(read_case(CASES / name))) == []


def test_committed_cases_are_current():
    result = generator("--check")
    assert result.returncode == 0, result.stdout + result.stderr
    assert result.stdout.count("PASS") == len(NAMES)


def test_layer64_sizes():
    assert config("layer64") == [64, 48, 1, 37, 0x000E0003, 256, 128, 1, 0]
    passes = read_hex(CASES / "layer64" / "expect_pass.hex", 4)
    assert passes == [0x0800] * 32 + [0x0008] * 16


def test_advance_crosses_pages():
    values = config("advance")
    assert values[3] == 14 and values[7] == 7 and values[8] == 3
    assert read_hex(CASES / "advance" / "reseed.hex", 8)[0] == 1022
    pages = read_hex(CASES / "advance" / "tables.hex", 8)[256:]
    addresses = [word >> 64 for word in read_hex(CASES / "advance" / "expect_kv.hex", 26)]
    positions = [14, 15, 16, 1022, 1023, 1024, 1025]
    for token, position in enumerate(positions):
        for address in addresses[12 * token:12 * token + 12]:
            base = (pages[position >> 4] << 12) + ((position & 15) << 10)
            assert address - base in range(1 << 20), (token, hex(address))


# ----------------------------------------------------------------------------
# The check rejects a wrong expected value
# ----------------------------------------------------------------------------

@pytest.fixture
def short3_copy(tmp_path):
    shutil.copytree(CASES / "short3", tmp_path / "short3")
    return tmp_path


def test_check_passes_on_copy(short3_copy):
    result = generator("--check", "--case", "short3", "--root", str(short3_copy))
    assert result.returncode == 0, result.stdout


def test_check_rejects_wrong_query_word(short3_copy):
    path = short3_copy / "short3" / "expect_q.hex"
    lines = path.read_text().splitlines()
    lines[3] = f"{int(lines[3], 16) ^ 1:016x}"
    path.write_text("\n".join(lines) + "\n")

    result = generator("--check", "--case", "short3", "--root", str(short3_copy))
    assert result.returncode == 1
    assert "expect_q.hex:4" in result.stdout and "short3: FAIL" in result.stdout


def test_check_rejects_missing_and_extra_files(short3_copy):
    (short3_copy / "short3" / "expect_state.hex").unlink()
    (short3_copy / "short3" / "stale.hex").write_text("00\n")
    result = generator("--check", "--case", "short3", "--root", str(short3_copy))
    assert result.returncode == 1
    assert "expect_state.hex: missing" in result.stdout
    assert "stale.hex: not produced" in result.stdout


def test_model_rejects_wrong_kv_word(short3_copy):
    path = short3_copy / "short3" / "expect_kv.hex"
    lines = path.read_text().splitlines()
    lines[0] = lines[0][:-1] + ("0" if lines[0][-1] != "0" else "1")
    path.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, "-m", "poteau_model", str(short3_copy / "short3")],
                            capture_output=True, text=True, timeout=60,
                            cwd=REPOSITORY / "model")
    assert result.returncode == 1
    assert "expect_kv.hex:1" in result.stdout


def test_reader_rejects_unparsed_line(short3_copy):
    path = short3_copy / "short3" / "wgen.hex"
    path.write_text(path.read_text().replace("0", "g", 1))
    with pytest.raises(ValueError):
        read_case(short3_copy / "short3")
