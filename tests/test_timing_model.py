"""Merge of a view's timing-model runs (flow/common/timing_model.tcl).

The merge is plain Tcl and runs here in OpenROAD's interpreter on small
Liberty texts written below: each setup and hold check must become a table
over the input transition with one value from each run, every other group
must be the ideal run's, and each data input must carry the limit. Inputs
that the merge must refuse are given too.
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


def merge(tmp_path, runs, transitions="0.0 160.0 320.0", inputs="d[0]"):
    if shutil.which("openroad") is None:
        pytest.fail("openroad is not installed")
    names = []
    for index, text in enumerate(runs):
        path = tmp_path / f"run{index}.lib"
        path.write_text(text)
        names.append(str(path))
    script = tmp_path / "merge.tcl"
    script.write_text(
        f"source {ROOT}/flow/common/timing_model.tcl\n"
        f"merge_bounded_model {{{' '.join(names)}}} {{{transitions}}} "
        f"{tmp_path}/out.lib {{{inputs}}}\n")
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                         capture_output=True, text=True, timeout=120, cwd=ROOT)
    out = tmp_path / "out.lib"
    return run, out.read_text() if out.exists() else None


RUNS = [liberty("71.5", "-31.0", "150.0"), liberty("70.8", "-5.0", "150.5"),
        liberty("70.0", "29.0", "151.0")]


def test_checks_tabled_over_transition_and_delays_from_ideal_run(tmp_path):
    run, text = merge(tmp_path, RUNS)
    assert run.returncode == 0, run.stdout + run.stderr
    assert "variable_1 : constrained_pin_transition;" in text
    assert 'index_1("0.0, 160.0, 320.0");' in text
    assert 'values("-31.0, -5.0, 29.0");' in text
    assert 'values("71.5, 70.8, 70.0");' in text
    assert "(scalar)" in text.split("timing_type : rising_edge;")[1]
    assert "constraint(scalar)" not in text
    assert 'values("150.0")' in text and "150.5" not in text
    # The data input carries the limit; the clock and the bus group do not.
    assert text.count("max_transition : 320.0000;") == 1
    pin = text.index('pin("d[0]")')
    assert text.index("max_transition", pin) < text.index("timing()", pin)
    # The template stands ahead of the constraint groups that name it.
    assert text.index("lu_table_template(input_transition_3)") < text.index("input_transition_3) {", pin)


def test_runs_that_differ_beyond_numbers_are_refused(tmp_path):
    runs = RUNS[:2] + [RUNS[2].replace("setup_rising", "setup_falling")]
    run, text = merge(tmp_path, runs)
    assert "differs beyond its numbers" in run.stdout + run.stderr
    assert text is None


def test_an_input_without_its_pin_is_refused(tmp_path):
    run, text = merge(tmp_path, RUNS, inputs="d[0] e")
    assert "2 data inputs, but 1 limits written" in run.stdout + run.stderr
    assert text is None


def test_a_first_run_that_is_not_ideal_is_refused(tmp_path):
    run, text = merge(tmp_path, RUNS, transitions="40.0 160.0 320.0")
    assert "not at an ideal transition" in run.stdout + run.stderr
    assert text is None
