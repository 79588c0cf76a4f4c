#!/usr/bin/env python3
"""Mutated RTL copies for the equivalence proofs"""

import argparse
import re
import sys
from pathlib import Path

# Each mutant is named by the line that the sign-off reports, and lists its edits as (line, old
# text, new text). A condition is reported at the line that it guards, and a stuck bit of a
# branch value at the if that picks it, so the edits name their own lines. Where the edits sit
# in a function that the module calls more than once, only the call on call_line gets the
# mutated copy of the function.
MUTANTS = {
    "sorter_55": {
        "source": "merge_sorter.sv",
        "module": "merge_sorter",
        "line": 55,
        "edits": [(55, "(n2 != 3'd0)", "1'b1")],
        "function": "fold",
        "call_line": 175,
    },
    "sorter_80": {
        "source": "merge_sorter.sv",
        "module": "merge_sorter",
        "line": 80,
        "edits": [(79, "(match2)", "(!match2)")],
        "function": "fold",
        "call_line": 175,
    },
    "sorter_81": {
        "source": "merge_sorter.sv",
        "module": "merge_sorter",
        "line": 81,
        "edits": [(83, "{e1, raised2, e0};", "{e1, raised2, e0} | 33'h1000000;"),
                  (85, "{raised2, e1, e0};", "{raised2, e1, e0} | 33'h1000000;")],
        "function": "fold",
        "call_line": 134,
    },
    "sorter_97": {
        "source": "merge_sorter.sv",
        "module": "merge_sorter",
        "line": 97,
        "edits": [(96, "(n0 < score)", "(1'b0)")],
        "function": "fold",
        "call_line": 175,
    },
    "sorter_191": {
        "source": "merge_sorter.sv",
        "module": "merge_sorter",
        "line": 191,
        "edits": [(193, "{votes_c, base_c[35:0]};", "{votes_c, base_c[35:0]} | 63'h200000000000000;")],
    },
    "candidates_61": {
        "source": "candidate_gen.sv",
        "module": "candidate_gen",
        "line": 61,
        "edits": [(64, "correction_q[k] == entry_distance[i];",
                   "(k == 2 && i == 2) ? 1'b1 : (correction_q[k] == entry_distance[i]);")],
    },
    "control_244": {
        "source": "engine_ctrl.sv",
        "module": "engine_ctrl",
        "line": 244,
        "edits": [(244, "(!rst_n)", "(!1'b1)")],
    },
    "handshake_100": {
        "source": "cdc_handshake.sv",
        "module": "cdc_handshake",
        "line": 100,
        "edits": [(100, "src_start && src_ready", "src_start && 1'b1")],
    },
}


def fail(text):
    print(f"mutate: {text}", file=sys.stderr)
    sys.exit(1)


def replace_once(text, old, new, where):
    if text.count(old) != 1:
        fail(f"{where} holds '{old}' {text.count(old)} times, expected once")
    return text.replace(old, new)


def choice(select, old, new):
    """Pick the new text when the copy is the mutant, keeping a statement's end outside"""
    end = ""
    if old.endswith(";") and new.endswith(";"):
        old, new, end = old[:-1], new[:-1], ";"
    return f"({select} ? ({new}) : ({old})){end}"


def add_select(text, module_name, port):
    """Declare MUTANT, or the input port mutant, without adding a line, so that each keeps its number"""
    header = re.search(rf"\bmodule\s+{module_name}\b(\s*import\s[^;]*;)*\s*", text)
    index = header.end()
    if text.startswith("#", index):
        parameters = text.index("(", index)
        if not port:
            return text[:parameters + 1] + "parameter bit MUTANT = 1'b0, " + text[parameters + 1:]
        depth = 0
        for index in range(parameters, len(text)):
            depth += {"(": 1, ")": -1}.get(text[index], 0)
            if depth == 0:
                break
        index = text.index("(", index)
    elif not port:
        return text[:index] + "#(parameter bit MUTANT = 1'b0) " + text[index:]
    if not text.startswith("(", index):
        fail(f"module {module_name} has no port list where expected")
    return text[:index + 1] + "input logic mutant, " + text[index + 1:]


def strip_assertions(text):
    """Drop concurrent assertions and covers, which the formal front end does not read."""
    pattern = re.compile(r"(\w+\s*:\s*)?\b(assert|assume|cover)\s+property\s*\(")
    out = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if match is None:
            break
        depth = 0
        index = match.end() - 1
        while index < len(text):
            if text[index] == "(":
                depth += 1
            elif text[index] == ")":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find(";", index)
        if depth != 0 or end < 0:
            fail("an assertion has no end")
        out.append(text[position:match.start()])
        position = end + 1
    out.append(text[position:])
    return "".join(out)


def mutate(name, folder, port=False):
    mutant = MUTANTS[name]
    select = "mutant" if port else "MUTANT"
    source = Path(folder) / mutant["source"]
    lines = source.read_text().splitlines(keepends=True)
    module_name = f"{mutant['module']}_m{mutant['line']}"

    # Rename the module
    header = [i for i, line in enumerate(lines) if re.match(rf"\s*module\s+{mutant['module']}\b", line)]
    if len(header) != 1:
        fail(f"{source} declares module {mutant['module']} {len(header)} times")
    lines[header[0]] = re.sub(rf"\b{mutant['module']}\b", module_name, lines[header[0]], count=1)

    # Edit the lines in place when no function copy is needed. Both copies of a proof come from
    # this one module, so each edit keeps the old text for the original copy.
    edited = list(lines)
    for number, old, new in mutant["edits"]:
        if number > len(lines):
            fail(f"{source} has no line {number}")
        edited[number - 1] = replace_once(lines[number - 1], old, choice(select, old, new), f"{source}:{number}")
    if "function" not in mutant:
        return module_name, add_select("".join(edited), module_name, port)

    # Copy the function with the edited lines, and call the copy from one line only
    function = mutant["function"]
    copy_name = f"{function}_mutant"
    starts = [i for i, line in enumerate(lines) if re.search(rf"\bfunction\b.*\b{function}\s*\(", line)]
    if len(starts) != 1:
        fail(f"{source} declares function {function} {len(starts)} times")
    start = starts[0]
    end = next((i for i in range(start, len(lines)) if re.match(r"\s*endfunction\b", lines[i])), None)
    for number, _, _ in mutant["edits"]:
        if end is None or not start < number - 1 < end:
            fail(f"{source}:{number} is not inside function {function}")
    body = [re.sub(rf"\b{function}\b", copy_name, line) for line in edited[start:end + 1]]
    call = mutant["call_line"] - 1
    lines[call] = replace_once(lines[call], f"{function}(", f"{copy_name}(", f"{source}:{mutant['call_line']}")
    lines[end + 1:end + 1] = ["\n"] + body
    return module_name, add_select("".join(lines), module_name, port)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--rtl", default=".", help="folder that holds the RTL source")
    parser.add_argument("--out", help="file to write, default MODULE_mLINE.sv")
    parser.add_argument("--strip", action="store_true", help="drop the concurrent assertions")
    parser.add_argument("--port", action="store_true",
                        help="select the mutant with an input port mutant instead of the parameter MUTANT")
    args = parser.parse_args()
    module_name, text = mutate(args.mutant, args.rtl, args.port)
    if args.strip:
        text = strip_assertions(text)
    out = Path(args.out or f"{module_name}.sv")
    out.write_text(text)
    select = "input mutant" if args.port else "parameter MUTANT"
    print(f"mutate: wrote {out} with module {module_name}, {select} 1 for the mutant and 0 for the original")


if __name__ == "__main__":
    main()
