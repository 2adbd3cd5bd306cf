"""Merge of a view's two timing-model runs (flow/common/timing_model.tcl).

The merge is plain Tcl and runs here in OpenROAD's interpreter on small
Liberty texts written below: the setup groups must come from the run at the
limit, every other group from the ideal run, and each data input must carry
the limit. Inputs that the merge must refuse are given too.
"""

import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]

LIBERTY = """library (blk) {
  comment                        : "";
  cell ("blk") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    bus("d") {
      direction : input;
    pin("d[0]") {
      direction : input;
      capacitance : 0.8;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("{hold}");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("{setup}");
        }
      }
    }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(scalar) {
          values("{delay}");
        }
      }
    }
  }
}
"""


def liberty(hold, setup, delay):
    return (LIBERTY.replace("{hold}", hold).replace("{setup}", setup)
            .replace("{delay}", delay))


def merge(tmp_path, ideal, slow, inputs="d[0]"):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not installed")
    (tmp_path / "ideal.lib").write_text(ideal)
    (tmp_path / "slow.lib").write_text(slow)
    script = tmp_path / "merge.tcl"
    script.write_text(
        f"source {ROOT}/flow/common/timing_model.tcl\n"
        f"merge_bounded_model {tmp_path}/ideal.lib {tmp_path}/slow.lib "
        f"{tmp_path}/out.lib {{{inputs}}} 320\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                         capture_output=True, text=True, timeout=120, cwd=ROOT)
    out = tmp_path / "out.lib"
    return run, out.read_text() if out.exists() else None


def test_setup_from_slow_run_hold_and_delays_from_ideal(tmp_path):
    run, text = merge(tmp_path, liberty("71.5", "-31.0", "150.0"),
                      liberty("70.0", "29.0", "151.0"))
    assert run.returncode == 0, run.stdout + run.stderr
    assert 'values("29.0")' in text and 'values("-31.0")' not in text
    assert 'values("71.5")' in text and 'values("70.0")' not in text
    assert 'values("150.0")' in text and 'values("151.0")' not in text
    # The data input carries the limit; the clock and the bus group do not.
    assert text.count("max_transition : 320.0000;") == 1
    pin = text.index('pin("d[0]")')
    assert text.index("max_transition", pin) < text.index("timing()", pin)
    assert "setup checks at 320 ps" in text


def test_runs_that_differ_beyond_numbers_are_refused(tmp_path):
    slow = liberty("70.0", "29.0", "151.0").replace("setup_rising", "setup_falling")
    run, text = merge(tmp_path, liberty("71.5", "-31.0", "150.0"), slow)
    assert "differ beyond their numbers" in run.stdout + run.stderr
    assert text is None


def test_an_input_without_its_pin_is_refused(tmp_path):
    run, text = merge(tmp_path, liberty("71.5", "-31.0", "150.0"),
                      liberty("70.0", "29.0", "151.0"), inputs="d[0] e")
    assert "2 data inputs, but 1 limits written" in run.stdout + run.stderr
    assert text is None
