#!/usr/bin/env python3
# ===========================================================================
# test_check_markdown.py   the Markdown check on small files with known faults
# ===========================================================================

import pathlib
import subprocess
import sys
import tempfile

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_markdown.py"

GOOD = """# Title

| Target | Limit | Result |
|---|:---:|---:|
| clock | 7.692 ns | +0.5 ns |
| escaped \\| pipe | a | b |

Text with a [link](present.txt) and a [web link](https://example.org).

    | indented | code | block |
    |---|---|

```
| fenced | code |
|---|---|---|
```
"""

# (name, text, expected fault fragments)
BAD = [
    ("delimiter_short", "| A | B |\n|---|---|---|\n| a | b |\n",
     ["delimiter row has 3 cells, header has 2"]),
    ("row_long", "| A | B |\n|---|---|\n| a | b | c |\n",
     ["row has 3 cells, header has 2"]),
    ("row_short", "| A | B | C |\n|---|---|---|\n| a | b |\n",
     ["row has 2 cells, header has 3"]),
    ("delimiter_cell", "| A | B |\n|---|-x-|\n| a | b |\n",
     ["delimiter cell '-x-' is not dashes"]),
    ("missing_link", "See [the notes](absent.rst).\n", ["link to missing absent.rst"]),
    ("missing_link_in_row", "| A | B |\n|---|---|\n| [x](gone.md) | b |\n",
     ["link to missing gone.md"]),
]


def run(folder, name, text):
    path = folder / f"{name}.md"
    path.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as tmp:
        folder = pathlib.Path(tmp)
        (folder / "present.txt").write_text("x\n")
        code, out = run(folder, "good", GOOD)
        if code != 0 or "1 tables, 0 faults" not in out:
            print(f"FAIL good: exit {code}\n{out}")
            failures += 1
        else:
            print("pass good")
        for name, text, fragments in BAD:
            code, out = run(folder, name, text)
            missing = [f for f in fragments if f not in out]
            if code != 1 or missing:
                print(f"FAIL {name}: exit {code}, missing {missing}\n{out}")
                failures += 1
            else:
                print(f"pass {name}")
        result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "no_such.md")],
                                capture_output=True, text=True)
        if result.returncode != 1 or "no such file" not in result.stdout:
            print(f"FAIL no_file: exit {result.returncode}")
            failures += 1
        else:
            print("pass no_file")
    print(f"test_check_markdown: {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
