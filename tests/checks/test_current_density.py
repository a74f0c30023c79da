"""The current density check on the hand-written samples in tests/cases, and on broken inputs."""

import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_current_density.py"
LEF = pathlib.Path("/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
SAMPLE = ROOT / "tests" / "cases" / "ir_sample"
GRID = SAMPLE / "grid.def"


def run(ir, lef=LEF, layout=GRID):
    command = [sys.executable, str(SCRIPT), "--lef", str(lef), "--ir", str(ir)]
    if layout:
        command += ["--def", str(layout)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def sample_copy(tmp_path):
    ir = tmp_path / "ir"
    shutil.copytree(SAMPLE, ir)
    return ir


def test_sample_passes():
    status, output = run(SAMPLE)
    assert status == 0, output
    assert "Via1           0.2400" in output
    assert "PASS current density" in output


def test_over_limit_fails():
    status, output = run(ROOT / "tests" / "cases" / "ir_over_limit")
    assert status == 1
    assert "FAIL Metal1: 1.1364 mA/um" in output
    assert "FAIL Via1: 0.5000 mA/cut" in output


def test_missing_file_fails(tmp_path):
    ir = sample_copy(tmp_path)
    (ir / "VSS.voltage.csv").unlink()
    status, output = run(ir)
    assert status == 1
    assert "VSS.voltage.csv" in output


def test_unparsed_line_fails(tmp_path):
    ir = sample_copy(tmp_path)
    with open(ir / "VDD.current.csv", "a") as stream:
        stream.write("Metal1,50.0000,3.7800,Metal1,nan-ish,3.7800,1e-4\n")
    status, output = run(ir)
    assert status == 1
    assert "cannot read" in output


def test_unknown_columns_fail(tmp_path):
    ir = sample_copy(tmp_path)
    (ir / "VDD.current.csv").write_text("Layer,X,Y,Amps\nMetal1,1,2,1e-4\n")
    status, output = run(ir)
    assert status == 1
    assert "no layer0 column" in output


def test_empty_current_file_fails(tmp_path):
    ir = sample_copy(tmp_path)
    header = (SAMPLE / "VDD.current.csv").read_text().splitlines()[1]
    (ir / "VDD.current.csv").write_text(header + "\n")
    status, output = run(ir)
    assert status == 1
    assert "no segments" in output


def test_empty_table_fails(tmp_path):
    lef = tmp_path / "tech.lef"
    text = LEF.read_text().replace("DCCURRENTDENSITY AVERAGE 2 ;\nEND Metal2",
                                   "DCCURRENTDENSITY AVERAGE WIDTH ;\n  TABLEENTRIES ;\nEND Metal2")
    lef.write_text(text)
    status, output = run(SAMPLE, lef=lef)
    assert status == 1
    assert "empty DCCURRENTDENSITY WIDTH table" in output


def test_width_table_is_read(tmp_path):
    lef = tmp_path / "tech.lef"
    text = LEF.read_text().replace("DCCURRENTDENSITY AVERAGE 2 ;\nEND Metal2",
                                   "DCCURRENTDENSITY AVERAGE WIDTH 0.2 2.0 ;\n"
                                   "  TABLEENTRIES 2.0 0.5 ;\nEND Metal2")
    lef.write_text(text)
    status, output = run(SAMPLE, lef=lef)
    assert status == 1
    assert "Metal2: 0.7500 mA/um against 0.500" in output


def test_layer_without_limit_fails(tmp_path):
    lef = tmp_path / "tech.lef"
    lef.write_text(LEF.read_text().replace("DCCURRENTDENSITY AVERAGE 2 ;\nEND Metal2", "END Metal2"))
    status, output = run(SAMPLE, lef=lef)
    assert status == 1
    assert "Metal2 carries current but has no DCCURRENTDENSITY" in output


def test_macro_supply_pins_are_placed():
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_current_density as check

    sram = LEF.parent / "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
    macros = check.read_macro_pins([sram])
    pins = macros["RM_IHPSG13_1P_512x64_c2_bm_bist"]["pins"]
    assert {pin for pin, _, _ in pins} == {"VDD!", "VDDARRAY!", "VSS!"}
    name, layer, box = pins[0]
    assert layer == "Metal4" and abs(box[2] - box[0] - 2.81) < 1e-6

    size = macros["RM_IHPSG13_1P_512x64_c2_bm_bist"]["size"]
    placed = check.placed_box((1.0, 2.0, 3.0, 5.0), (100.0, 200.0), size, "FS", "test")
    assert placed == (101.0, 200.0 + size[1] - 5.0, 103.0, 200.0 + size[1] - 2.0)
