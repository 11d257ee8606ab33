"""Constraints of one mode of the block, rewritten as the chip reads them."""

import argparse
import re
import sys
import textwrap

# Clocks, port budgets and exceptions go to the chip. Drivers, loads, derates and limits are the
# chip's own choice, and the sign-off's SDC procedures are not there.
KEPT = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_groups",
    "set_case_analysis", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing",
}
DROPPED = {
    "source", "set_driving_cell", "set_load", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_propagated_clock",
}


def rewrite(lines, source):
    clocks = {}
    out = []
    comments = []
    emitted = False
    for number, line in enumerate(lines, 1):
        text = line.rstrip()
        if not text:
            if comments and not emitted:
                out += comments
                emitted = True
            comments = []
            if out and out[-1]:
                out.append("")
            continue
        if text.lstrip().startswith("#"):
            comments.append(text)
            continue

        command = text.split()[0]
        # A budget counted from the mean clock arrival at the port registers becomes one on the
        # clock itself, and the note at the head of the file tells how to move it to the pin.
        match = re.match(r"set (\w+) \[at_mean_arrival (\w+)\]$", text)
        if match:
            clocks[match.group(1)] = match.group(2)
            comments = []
            continue
        if command == "set" and re.match(r"set \w+ \[get_(ports|clocks|pins) .*\]$", text):
            keep = True
        elif command in KEPT:
            keep = True
        elif command in DROPPED:
            keep = False
        else:
            sys.exit(f"sdc: {source}:{number}: no rule for {command}")
        if not keep:
            comments = []
            continue

        for name, clock in clocks.items():
            text = text.replace("{*}$" + name, f"-clock {clock}")
        if "{*}" in text:
            sys.exit(f"sdc: {source}:{number}: an expansion is left in: {text}")
        out += comments + [text]
        comments = []
        emitted = True

    while out and not out[-1]:
        out.pop()
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.sdc) as handle:
        lines = handle.readlines()
    body = rewrite(lines, args.sdc)
    note = textwrap.wrap(
        f"From {args.sdc}, for the chip. Port delays here count from the clock edge at the "
        "block's pins, while the block was closed with them counted from the mean clock arrival "
        "at its port registers. That arrival lies between the clock pin's least and greatest "
        "clock tree delays in the timing models: add it to input budgets and take it off output "
        "budgets.",
        width=96, initial_indent="# ", subsequent_indent="# ",
    )
    # The source's title line stays first.
    title = body[:1] if body and body[0].startswith("#") else []
    text = title + note + body[len(title):]
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
    commands = [line for line in body if line and not line.startswith("#")]
    print(f"sdc: {args.out} with {len(commands)} commands from {args.sdc}")


if __name__ == "__main__":
    main()
