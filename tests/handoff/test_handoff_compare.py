#!/usr/bin/env python3
# ===========================================================================
# test_handoff_compare.py     the hand-off comparison on small known inputs
# ===========================================================================
"""Runs scripts/handoff_compare.py on small sign-off tables and view slacks
written here, with known figures, and on faulty copies of them. Each case
states the exit code and the lines that it expects."""

import argparse
import pathlib
import shutil
import subprocess
import sys
import tempfile

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
CHECKS = {"setup": "max", "hold": "min"}

# Sign-off's slack of three endpoints per side, and the views' slack of each.
SIGNOFF = {"max": {"a/D": 0.300, "b/D": 0.500, "out[0]": 0.900},
           "min": {"a/D": 0.080, "b/D": 0.120, "out[0]": 0.400}}
VIEW = {"max": {"a/D": 0.250, "b/D": 0.510, "out[0]": 0.850},
        "min": {"a/D": 0.060, "b/D": 0.100, "out[0]": 0.390}}
VIEW_WORST = {"max": 0.250, "min": 0.060}


def write_inputs(root):
    signoff = root / "signoff"
    ends = root / "ends"
    ends.mkdir(parents=True)
    for mode in MODES:
        for corner, full in CORNERS.items():
            table = signoff / "timing" / mode / full / "sta.tsv"
            table.parent.mkdir(parents=True)
            rows = ["sdc\tcreate_clock\t-name\tcore_clk"]
            for side, check in (("max", "setup"), ("min", "hold")):
                for end, slack in SIGNOFF[side].items():
                    rows.append(f"slack\t{side}\t{check}\t0\t{slack:.6f}\t{end}\tstart/Q")
                    # a second, larger row of the same endpoint must not count
                    rows.append(f"slack\t{side}\t{check}\t0\t{slack + 1:.6f}\t{end}\tother/Q")
            table.write_text("\n".join(rows) + "\n")
            for side, check in (("max", "setup"), ("min", "hold")):
                lines = [f"worst\t{VIEW_WORST[side]:.6f}"]
                lines += [f"{end}\t{slack:.6f}" for end, slack in VIEW[side].items()]
                (ends / f"{mode}_{corner}_{check}.slack").write_text("\n".join(lines) + "\n")
    return signoff, ends


def run(script, step, ends, signoff, count=3):
    result = subprocess.run([sys.executable, script, step, "--ends", str(ends), "--signoff", str(signoff),
                             "--count", str(count)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--script", required=True)
    args = parser.parse_args()
    failures = 0

    def expect(name, code, output, want_code, want_lines):
        nonlocal failures
        missing = [line for line in want_lines if line not in output]
        ok = code == want_code and not missing
        print(f"{'pass' if ok else 'FAIL'}  {name}: exit {code} (expected {want_code})"
              + (f"; missing {missing}" if missing else ""))
        if not ok:
            print(output)
            failures += 1

    with tempfile.TemporaryDirectory() as work:
        root = pathlib.Path(work)

        # Known figures: worst view -0.050 under sign-off in setup, -0.020 in
        # hold; b/D is 10 ps optimistic in setup.
        signoff, ends = write_inputs(root / "good")
        code, output = run(args.script, "pins", ends, signoff)
        pins = (ends / "func_slow_setup.pins").read_text().split()
        expect("endpoint lists", code, output + " ".join(pins), 0, ["a/D b/D out[0]"])
        code, output = run(args.script, "compare", ends, signoff)
        expect("known figures", code, output, 0, [
            "func   slow  setup    +0.250    +0.300   -0.050   -0.050   +0.010          1  b/D (+0.500 ns, +10 ps)",
            "func   slow  hold     +0.060    +0.080   -0.020   -0.020   -0.010          0",
            "handoff_compare: PASS"])

        # Only the worst endpoint compared
        code, output = run(args.script, "compare", ends, signoff, count=1)
        expect("one endpoint", code, output, 0, ["-0.050   -0.050   -0.050          0"])

        # A worst view slack above sign-off's fails
        bad = root / "above"
        shutil.copytree(root / "good", bad)
        (bad / "ends" / "shift_fast_hold.slack").write_text(
            (bad / "ends" / "shift_fast_hold.slack").read_text().replace("worst\t0.060000", "worst\t0.090000"))
        code, output = run(args.script, "compare", bad / "ends", bad / "signoff")
        expect("worst view above sign-off", code, output, 1, ["handoff_compare: FAIL"])

        # Within one unit of the tables' last place the views equal sign-off
        close = root / "close"
        shutil.copytree(root / "good", close)
        for check, worst in (("setup", "0.300001"), ("hold", "0.079999")):
            slack = close / "ends" / f"shift_typ_{check}.slack"
            text = slack.read_text().replace(f"worst\t{VIEW_WORST[CHECKS[check]]:.6f}", f"worst\t{worst}")
            slack.write_text(text.replace("out[0]\t0.850000", "out[0]\t0.900001"))
        code, output = run(args.script, "compare", close / "ends", close / "signoff")
        expect("within the last place", code, output, 0, [
            "shift  typ   setup    +0.300    +0.300   +0.000   -0.050   +0.010          1  b/D (+0.500 ns, +10 ps)",
            "handoff_compare: PASS"])

        # Two units above sign-off's worst fail
        bad = root / "twounits"
        shutil.copytree(root / "good", bad)
        slack = bad / "ends" / "func_slow_setup.slack"
        slack.write_text(slack.read_text().replace("worst\t0.250000", "worst\t0.300002"))
        code, output = run(args.script, "compare", bad / "ends", bad / "signoff")
        expect("two units above sign-off", code, output, 1, ["handoff_compare: FAIL"])

        # An endpoint without a slack in the views stops
        bad = root / "absent"
        shutil.copytree(root / "good", bad)
        slack = bad / "ends" / "func_typ_setup.slack"
        slack.write_text("\n".join(line for line in slack.read_text().splitlines() if not line.startswith("b/D")))
        code, output = run(args.script, "compare", bad / "ends", bad / "signoff")
        expect("endpoint without a slack", code, output, 2, ["1 endpoints without a slack, such as b/D"])

        # An unparsed line in the views stops
        bad = root / "unparsed"
        shutil.copytree(root / "good", bad)
        slack = bad / "ends" / "func_fast_hold.slack"
        slack.write_text(slack.read_text() + "a/D\tINF\n")
        code, output = run(args.script, "compare", bad / "ends", bad / "signoff")
        expect("untimed endpoint in the views", code, output, 2, ["untimed or repeated: a/D\tINF"])

        # A repeated endpoint in the views stops
        bad = root / "repeated"
        shutil.copytree(root / "good", bad)
        slack = bad / "ends" / "func_slow_hold.slack"
        slack.write_text(slack.read_text() + "b/D\t0.200000\n")
        code, output = run(args.script, "compare", bad / "ends", bad / "signoff")
        expect("repeated endpoint in the views", code, output, 2, ["untimed or repeated: b/D\t0.200000"])

        # A short slack row in sign-off's table stops
        bad = root / "short"
        shutil.copytree(root / "good", bad)
        table = bad / "signoff" / "timing" / "shift" / CORNERS["typ"] / "sta.tsv"
        table.write_text(table.read_text() + "slack\tmax\tsetup\t0.1\n")
        code, output = run(args.script, "compare", bad / "ends", bad / "signoff")
        expect("short sign-off row", code, output, 2, ["unparsed slack row"])

        # A missing sign-off table stops
        bad = root / "missing"
        shutil.copytree(root / "good", bad)
        (bad / "signoff" / "timing" / "func" / CORNERS["fast"] / "sta.tsv").unlink()
        code, output = run(args.script, "pins", bad / "ends", bad / "signoff")
        expect("missing sign-off table", code, output, 2, ["sta.tsv is missing"])

        # A missing views' table stops
        bad = root / "noview"
        shutil.copytree(root / "good", bad)
        (bad / "ends" / "shift_slow_setup.slack").unlink()
        code, output = run(args.script, "compare", bad / "ends", bad / "signoff")
        expect("missing views' table", code, output, 2, ["shift_slow_setup.slack is missing"])

    print(f"test_handoff_compare: {'PASS' if failures == 0 else f'FAIL ({failures} cases)'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
