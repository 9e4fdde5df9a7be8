#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SOURCES = (
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
)

# Launch delay of every flop and latch output, in ns
LAUNCH_DELAY = "0.05"


def adapt(text, sequential):
    # Timing checks drive the delayed copies of the inputs, so with the checks gone each
    # copy is tied to its pin.
    text = re.sub(r"\n\t// Timing.*?endspecify\n", "\n", text, flags=re.S)
    lines = []
    inputs = set()
    for line in text.splitlines():
        lines.append(line)
        match = re.match(r"\tinput (.*);$", line)
        if match:
            inputs = set(match.group(1).split(", "))
        match = re.match(r"\twire (delayed_\w+(?:, delayed_\w+)*);$", line)
        if match:
            for wire in match.group(1).split(", "):
                pin = wire[len("delayed_"):]
                if pin in inputs:
                    lines.append(f"\tassign {wire} = {pin};")
    text = "\n".join(lines) + "\n"

    # Outputs of flops and latches get a small launch delay. The clock tree has no delay
    # here, so without it the order of events within a step would decide whether a flop on
    # a later leaf takes its neighbour's old value or its new one.
    if sequential:
        text = re.sub(r"\tbuf \((QN?), (int_fwire_IQN?)\);",
                      rf"\tbuf #({LAUNCH_DELAY}) (\1, \2);", text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform", type=Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("output", type=Path)
    args = parser.parse_args()

    regular = []
    for name in SOURCES:
        path = args.platform / name
        try:
            text = path.read_text()
        except OSError as error:
            sys.exit(f"cells: cannot read {path}: {error}")
        regular.append(adapt(text, "_SEQ_" in name))

    # The LVT cells share the RVT cells' function, so they are copies under their own names.
    low_vt = []
    for text in regular:
        modules = re.findall(r"^module \w+_ASAP7_75t_R .*?^endmodule\n", text, flags=re.S | re.M)
        for module in modules:
            low_vt.append("`timescale 1ns/10ps\n" + re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_L", module))

    body = "\n".join(regular) + "\n" + "\n".join(low_vt)
    count = len(re.findall(r"^module ", body, flags=re.M))
    if count < 2 * 200:
        sys.exit(f"cells: only {count} cell models in {args.platform}")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(body)
    print(f"cells: {count} models in {args.output}")


if __name__ == "__main__":
    main()
