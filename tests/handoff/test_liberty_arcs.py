#!/usr/bin/env python3
# ===========================================================================
# test_liberty_arcs.py     the Liberty arc check on small known inputs
# ===========================================================================
"""Runs scripts/liberty_arcs.py on a small timing model, sign-off tables and
port slack table written here, with known figures, and on faulty copies of
them. Each case states the exit code and the lines that it expects."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import tempfile

CORNER = "slow_1p08V_125C"

# Period 6.667 ns, setup uncertainty 0.25 ns, register clock arrivals 1.9
# and 2.1 ns (mean 2.0). in_a: Liberty setup 0.5 ns, budget 3.5 ns, slack
# 1.0 ns, so sign-off implies 6.667 - (2.0 + 3.5 + 1.0) = 0.167 ns. out_c:
# Liberty clock to output 2.5 ns, budget 3.8 ns, slack 1.2 ns, so sign-off
# implies 6.667 + 2.0 - 3.8 - 0.25 - 1.2 = 3.417 ns. in_b is untimed in both.
LIBERTY = """library(test) {
  lu_table_template(setup_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0.01, 0.1");
    index_2("0.01, 0.1");
  }
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0.01, 0.1");
    index_2("0.001, 0.1");
  }
  cell(top) {
    pin("core_clk") {
      direction : input;
      clock : true;
    }
    pin("in_a") {
      direction : input;
      timing() {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint(setup_template) {
          values("0.5, 0.5", "0.5, 0.5");
        }
        fall_constraint(setup_template) {
          values("0.4, 0.4", "0.4, 0.4");
        }
      }
      timing() {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint(setup_template) {
          values("0.1, 0.1", "0.1, 0.1");
        }
      }
    }
    pin("in_b") {
      direction : input;
    }
    pin("out_c") {
      direction : output;
      timing() {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise(delay_template) {
          values("2.5, 2.5", "2.5, 2.5");
        }
        rise_transition(delay_template) {
          values("9.0, 9.0", "9.0, 9.0");
        }
      }
    }
  }
}
"""

STA = "\n".join([
    "sdc\tcreate_clock\t-name\tcore_clk\t-period\t6.667",
    "sdc\tcreate_clock\t-name\tfab_clk\t-period\t20.0",
    "sdc\tset_clock_uncertainty\t-setup\t0.25\tcore_clk",
    "sdc\tset_clock_uncertainty\t-setup\t0.6\tfab_clk",
    "sink\tcore_clk\treg1/CLK\t1.9",
    "sink\tcore_clk\treg2/CLK\t2.1",
    "sink\tfab_clk\treg3/CLK\t1.0",
    "slack\tmax\tsetup\t0\t0.9\treg1/D\treg2/Q",
]) + "\n"

SDC = "\n".join([
    "set_input_delay 0.000000 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {in_a}]",
    "set_input_delay 3.500000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {in_a}]",
    "set_output_delay 3.800000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {out_c}]",
]) + "\n"

PORTS = {"core_clk": "input\tCLOCK\tCLOCK", "in_a": "input\t1.0\t0.2", "in_b": "input\tINF\tINF",
         "out_c": "output\t1.2\t0.3"}


def write_inputs(root, ports=None):
    timing = root / "signoff" / "timing" / "func" / CORNER
    timing.mkdir(parents=True)
    (timing / "sta.tsv").write_text(STA)
    (timing / "effective.sdc").write_text(SDC)
    (root / "model.lib").write_text(LIBERTY)
    table = ports if ports is not None else PORTS
    (root / "ports.tsv").write_text("".join(f"{port}\t{row}\n" for port, row in table.items()))


def run(script, root):
    result = subprocess.run([sys.executable, script, "--lib", str(root / "model.lib"),
                             "--signoff", str(root / "signoff"), "--ports", str(root / "ports.tsv"),
                             "--table", str(root / "table.tsv")], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--script", required=True)
    args = parser.parse_args()
    failures = 0

    def expect(name, code, output, want_code, want_lines):
        nonlocal failures
        missing = [line for line in want_lines if line not in output]
        if code != want_code or missing:
            failures += 1
            print(f"FAIL {name}: exit {code} (expected {want_code}), missing {missing}")
            print("\n".join("    " + line for line in output.splitlines()))
        else:
            print(f"pass {name}")

    with tempfile.TemporaryDirectory() as folder:
        root = pathlib.Path(folder)

        good = root / "good"
        write_inputs(good)
        code, output = run(args.script, good)
        expect("known figures", code, output, 0,
               ["core_clk: register clock mean 2.000 ns", "2 ports compared, 1 clocks, 1 untimed in both",
                "in_a                      0.500", "0.167", "out_c                     2.500", "3.417",
                "+0.333   +0.333", "-0.917   -0.917"])
        table = (good / "table.tsv").read_text() if (good / "table.tsv").exists() else "no table written"
        expect("port table", 0, table, 0, ["in_a\tinput\tcore_clk\t0.5000\t0.1670\t1.0000",
                                           "out_c\toutput\tcore_clk\t2.5000\t3.4170\t1.2000"])

        # A port that sign-off times and the model does not
        bad = root / "signoff_only"
        write_inputs(bad, dict(PORTS, in_b="input\t0.7\t0.1"))
        code, output = run(args.script, bad)
        expect("timed in sign-off only", code, output, 1,
               ["in_b: timed in the sign-off run only", "FAIL, 1 ports timed or named"])

        # A port that the model times and sign-off does not
        bad = root / "model_only"
        write_inputs(bad, dict(PORTS, in_a="input\t1e+30\t1e+30"))
        code, output = run(args.script, bad)
        expect("timed in the model only", code, output, 1, ["in_a: timed in the model only"])

        # A port missing from sign-off's table
        bad = root / "missing"
        write_inputs(bad, {port: row for port, row in PORTS.items() if port != "out_c"})
        code, output = run(args.script, bad)
        expect("port missing in sign-off", code, output, 1, ["out_c: only in the model"])

        # A port with the other direction
        bad = root / "direction"
        write_inputs(bad, dict(PORTS, out_c="input\t1.2\t0.3"))
        code, output = run(args.script, bad)
        expect("direction differs", code, output, 1, ["out_c: output in the model, input in the sign-off run"])

        # A clock in one and a timed port in the other
        bad = root / "clock"
        write_inputs(bad, dict(PORTS, core_clk="input\tINF\tINF"))
        code, output = run(args.script, bad)
        expect("clock only in the model", code, output, 1, ["core_clk: a clock in the model only"])

        # An unparsed line of the port table stops
        bad = root / "unparsed"
        write_inputs(bad, dict(PORTS, in_a="input\tnone\t0.2"))
        code, output = run(args.script, bad)
        expect("unparsed port slack", code, output, 1, ["unparsed slack"])

        # A missing sign-off table stops
        bad = root / "nosta"
        shutil.copytree(good, bad)
        (bad / "signoff" / "timing" / "func" / CORNER / "sta.tsv").unlink()
        code, output = run(args.script, bad)
        expect("missing sign-off table", code, output, 1, ["sta.tsv"])

    print(f"test_liberty_arcs: {'PASS' if failures == 0 else f'FAIL ({failures} cases)'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
