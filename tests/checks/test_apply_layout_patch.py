"""The layout patch script on a netlist of a few cells, and on broken tables."""

import importlib.util
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "apply_layout_patch.py"

LIBERTY = """library (tiny) {
  cell (nand2) {
    pin (A) { direction : input; }
    pin (B) { direction : input; }
    pin (Y) { direction : output; function : "!(A*B)"; }
  }
  cell (inv) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (buf) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (dff) {
    pin (D) { direction : input; }
    pin (CLK) { direction : input; }
    pin (Q) { direction : output; }
  }
  cell (tielo) {
    pin (L_LO) { direction : output; function : "0"; }
  }
}
"""

NETLIST = """// tiny block
module top (a,
    b,
    clk,
    y,
    z);
 input a;
 input b;
 input clk;
 output y;
 output z;

 wire n1;
 wire \\u.q[0] ;
 wire spare_tie_net;

 nand2 g1 (.A(a),
    .B(b),
    .Y(n1));
 dff \\u.q[0]$_DFF_P_  (.D(n1),
    .CLK(clk),
    .Q(\\u.q[0] ));
 inv g2 (.A(\\u.q[0] ),
    .Y(y));
 tielo spare_tie (.L_LO(spare_tie_net));
 nand2 spare_nand (.A(spare_tie_net),
    .B(spare_tie_net));
 inv spare_inv (.A(spare_tie_net));
 buf g3 (.A(n1),
    .X(z));
endmodule
"""

# z becomes q & b through the two spares
GOOD = [
    "# z from the register and b",
    "spare_nand\tA\t=u.q[0]$_DFF_P_/Q",
    "spare_nand\tB\t=g1/B",
    "spare_nand\tY\tmirror_term_n",
    "",
    "spare_inv\tA\tmirror_term_n",
    "spare_inv\tY\tmirror_term",
    "g3\tA\tmirror_term",
]


def load_module():
    spec = importlib.util.spec_from_file_location("apply_layout_patch", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def run(tmp_path, rows):
    (tmp_path / "cells.lib").write_text(LIBERTY)
    (tmp_path / "top.v").write_text(NETLIST)
    (tmp_path / "patch.tsv").write_text("\n".join(rows) + "\n")
    output = tmp_path / "patched.v"
    command = [sys.executable, str(SCRIPT), str(tmp_path / "patch.tsv"), str(tmp_path / "top.v"),
               "--liberty", str(tmp_path / "cells.lib"), "-o", str(output), "--used", str(tmp_path / "used.txt")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, output


def test_patch_rewires(tmp_path):
    status, log, output = run(tmp_path, GOOD)
    assert status == 0, log
    assert "6 pins patched on 3 cells, 2 new nets" in log
    text = output.read_text()
    assert " wire mirror_term;\n wire mirror_term_n;\n nand2 g1" in text
    assert " nand2 spare_nand (.A(\\u.q[0] ),\n    .B(b),\n    .Y(mirror_term_n));" in text
    assert " buf g3 (.A(mirror_term),\n    .X(z));" in text
    assert " dff \\u.q[0]$_DFF_P_  (.D(n1),\n    .CLK(clk),\n    .Q(\\u.q[0] ));" in text
    assert (tmp_path / "used.txt").read_text().split() == ["g1", "g3", "spare_inv", "spare_nand", "u.q[0]$_DFF_P_"]

    module = load_module()
    directions = module.read_liberty([tmp_path / "cells.lib"])
    patched = module.Netlist(str(output), directions)
    assert patched.drivers["mirror_term"] == [("spare_inv", "Y")]
    assert patched.loads["mirror_term"] == [("g3", "A")]
    assert sorted(patched.loads["u.q[0]"]) == [("g2", "A"), ("spare_nand", "A")]
    assert sorted(patched.loads["n1"]) == [("u.q[0]$_DFF_P_", "D")]
    assert sorted(patched.loads["spare_tie_net"]) == []


def test_output_pin_moved_with_all_loads(tmp_path):
    rows = ["g1\tY\tmirror_n1", "u.q[0]$_DFF_P_\tD\tmirror_n1", "g3\tA\tmirror_n1"]
    status, log, output = run(tmp_path, rows)
    assert status == 0, log
    assert " nand2 g1 (.A(a),\n    .B(b),\n    .Y(mirror_n1));" in output.read_text()


def expect_failure(tmp_path, rows, message):
    status, log, output = run(tmp_path, rows)
    assert status == 1, log
    assert message in log
    assert not output.exists()


def test_missing_cell(tmp_path):
    expect_failure(tmp_path, GOOD + ["spare_nor\tA\tmirror_term"], "spare_nor A: no such cell")


def test_missing_pin(tmp_path):
    expect_failure(tmp_path, GOOD + ["spare_inv\tB\tmirror_term_n"], "spare_inv B: inv has no pin B")


def test_reference_without_net(tmp_path):
    rows = [row.replace("=g1/B", "=spare_inv/Y") for row in GOOD]
    expect_failure(tmp_path, rows, "reference =spare_inv/Y: the pin has no net")


def test_reference_to_missing_cell(tmp_path):
    rows = [row.replace("=g1/B", "=g9/Y") for row in GOOD]
    expect_failure(tmp_path, rows, "reference =g9/Y: no such cell")


def test_new_net_without_driver(tmp_path):
    rows = [row for row in GOOD if row != "spare_inv\tY\tmirror_term"]
    expect_failure(tmp_path, rows, "new net mirror_term has no driver")


def test_new_net_with_two_drivers(tmp_path):
    rows = GOOD + ["g2\tY\tmirror_term"]
    expect_failure(tmp_path, rows, "new net mirror_term has 2 drivers")


def test_output_on_existing_net(tmp_path):
    rows = [row.replace("spare_inv\tY\tmirror_term", "spare_inv\tY\t=g1/Y") for row in GOOD]
    expect_failure(tmp_path, rows, "spare_inv Y: output pin on the existing net n1")


def test_output_leaving_loads(tmp_path):
    rows = ["g1\tY\tmirror_n1", "g3\tA\tmirror_n1"]
    expect_failure(tmp_path, rows, "g1 Y: its old net n1 keeps 1 loads (u.q[0]$_DFF_P_/D)")


def test_output_leaving_referenced_net(tmp_path):
    rows = ["g1\tY\tmirror_n1", "u.q[0]$_DFF_P_\tD\tmirror_n1", "g3\tA\t=g1/Y"]
    expect_failure(tmp_path, rows, "g1 Y: its old net n1 keeps 1 loads (g3/A)")


def test_duplicate_rows(tmp_path):
    rows = GOOD + ["g3\tA\tmirror_term_n"]
    expect_failure(tmp_path, rows, "g3 A: second row for this pin (first on line 8)")


def test_new_net_already_present(tmp_path):
    rows = [row.replace("mirror_term_n", "n1") for row in GOOD]
    expect_failure(tmp_path, rows, "new net n1 is already in the netlist")


def test_short_row(tmp_path):
    expect_failure(tmp_path, GOOD + ["g3\tA"], "a row has cell, pin and net, not 2 fields")


def test_output_leaving_port(tmp_path):
    rows = GOOD + ["g2\tY\tmirror_spare_y"]
    expect_failure(tmp_path, rows, "its old net y keeps 1 loads (port/y)")


def test_new_net_without_load_warns(tmp_path):
    rows = [row for row in GOOD if row != "g3\tA\tmirror_term"]
    status, log, output = run(tmp_path, rows)
    assert status == 0, log
    assert "warning: " in log and "new net mirror_term drives nothing" in log
    assert output.exists()
