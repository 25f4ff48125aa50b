#!/usr/bin/env python3
# ===========================================================================
# check_markdown.py   tables and local links of the project's Markdown files
# ===========================================================================
#
# A GitHub-flavoured Markdown table renders only when its delimiter row has
# as many cells as its header; a body row with more cells loses the extra
# ones, and one with fewer gets empty cells. This check takes every table of
# each file (a header row, then a delimiter row, then rows up to the first
# line without a pipe) and fails on any row whose cell count differs from
# the header's, on a delimiter cell that is not dashes with optional colons,
# and on a relative link whose file is missing. Lines inside fenced or
# indented code blocks are left out.
#
# usage: check_markdown.py FILE.md...
# Exit 0 when every file passes, 1 otherwise; one line per fault.

import pathlib
import re
import sys

DELIMITER_CELL = re.compile(r"^:?-+:?$")
LINK = re.compile(r"\]\(([^)\s]+)\)")


def cells(line):
    """Cells of a table row: split at pipes that are not escaped."""
    text = line.strip()
    if text.startswith("|"):
        text = text[1:]
    if text.endswith("|") and not text.endswith("\\|"):
        text = text[:-1]
    return [cell.strip() for cell in re.split(r"(?<!\\)\|", text)]


def is_delimiter(line):
    """A delimiter row, or a row meant as one: pipes, and dashes in a cell."""
    text = line.strip()
    return "|" in text and (set(text) <= set("|-: ") or (text.startswith("|") and "--" in text))


def prose_lines(lines):
    """(number, line) of each line outside code blocks."""
    fence = None
    previous_blank = True
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        marker = re.match(r"^(```+|~~~+)", stripped)
        if fence:
            if marker and stripped.startswith(fence):
                fence = None
            previous_blank = False
            continue
        if marker:
            fence = marker.group(1)
            continue
        indented = line.startswith("    ") or line.startswith("\t")
        if indented and previous_blank:
            continue  # indented code block, still after a blank line
        previous_blank = stripped == "" or (indented and previous_blank)
        yield number, line


def check_links(path, number, line, faults):
    for target in LINK.findall(line):
        if re.match(r"^[a-z]+:", target) or target.startswith("#"):
            continue
        local = (path.parent / target.split("#")[0]).resolve()
        if not local.exists():
            faults.append(f"{path}:{number}: link to missing {target}")


def check_file(path):
    faults = []
    lines = path.read_text(encoding="utf-8").splitlines()
    prose = list(prose_lines(lines))
    index = 0
    tables = 0
    while index < len(prose):
        number, line = prose[index]
        following = prose[index + 1] if index + 1 < len(prose) else None
        if "|" in line and following and following[0] == number + 1 and is_delimiter(following[1]):
            tables += 1
            header = cells(line)
            delimiter = cells(following[1])
            if len(delimiter) != len(header):
                faults.append(f"{path}:{following[0]}: delimiter row has {len(delimiter)} cells, "
                              f"header has {len(header)}: the table does not render")
            for cell in delimiter:
                if not DELIMITER_CELL.match(cell):
                    faults.append(f"{path}:{following[0]}: delimiter cell '{cell}' is not dashes")
            index += 2
            while index < len(prose) and "|" in prose[index][1] and prose[index][1].strip() \
                    and prose[index][0] == prose[index - 1][0] + 1:
                row_number, row = prose[index]
                count = len(cells(row))
                if count != len(header):
                    faults.append(f"{path}:{row_number}: row has {count} cells, header has {len(header)}")
                check_links(path, row_number, row, faults)
                index += 1
            continue
        check_links(path, number, line, faults)
        index += 1
    return tables, faults


def main(argv):
    if not argv:
        print("usage: check_markdown.py FILE.md...", file=sys.stderr)
        return 2
    status = 0
    for name in argv:
        path = pathlib.Path(name)
        if not path.is_file():
            print(f"{name}: no such file")
            status = 1
            continue
        tables, faults = check_file(path)
        for fault in faults:
            print(fault)
        if faults:
            status = 1
        print(f"check_markdown: {name}: {tables} tables, {len(faults)} faults")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
