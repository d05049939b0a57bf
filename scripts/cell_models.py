#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# The kit ships simulation models of its RVT cells only, and its flip-flops
# are tables that update in the same region as the gates of the clock tree.
# In a zero-delay netlist a register behind a deeper branch of the tree can
# then see its neighbour's new value. The combinational models are copied for
# every threshold, and the registers, latches and clock gates are written
# here with nonblocking updates, which keeps every register of an edge
# sampling before any of them changes.
THRESHOLDS = ("R", "L", "SL")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.S | re.M)


def sequential_model(name):
    """Verilog of one sequential cell, or None for a cell kind not known here."""
    kind = re.match(r"^([A-Z]+)", name).group(1)
    if kind == "DFFHQN":
        return (f"module {name} (QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
                "  always @(posedge CLK) QN <= ~D;\nendmodule\n")
    if kind == "DFFLQN":
        return (f"module {name} (QN, D, CLK);\n  output reg QN;\n  input D, CLK;\n"
                "  always @(negedge CLK) QN <= ~D;\nendmodule\n")
    if kind == "DFFHQ":
        return (f"module {name} (Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n"
                "  always @(posedge CLK) Q <= D;\nendmodule\n")
    if kind == "DFFLQ":
        return (f"module {name} (Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n"
                "  always @(negedge CLK) Q <= D;\nendmodule\n")
    if kind == "SDFH":
        return (f"module {name} (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
                "  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n")
    if kind == "SDFL":
        return (f"module {name} (QN, D, SE, SI, CLK);\n  output reg QN;\n  input D, SE, SI, CLK;\n"
                "  always @(negedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n")
    if kind == "DHL":
        return (f"module {name} (Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n"
                "  always @(CLK or D) if (CLK) Q <= D;\nendmodule\n")
    if kind == "DLL":
        return (f"module {name} (Q, D, CLK);\n  output reg Q;\n  input D, CLK;\n"
                "  always @(CLK or D) if (!CLK) Q <= D;\nendmodule\n")
    if kind == "ICG":
        return (f"module {name} (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA, SE, CLK;\n"
                "  reg enabled;\n  always @(CLK or ENA or SE) if (!CLK) enabled <= ENA | SE;\n"
                "  assign GCLK = CLK & enabled;\nendmodule\n")
    if kind == "DFFASRHQN":
        return (f"module {name} (QN, D, RESETN, SETN, CLK);\n  output reg QN;\n"
                "  input D, RESETN, SETN, CLK;\n"
                "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                "    if (!RESETN) QN <= 1'b1;\n    else if (!SETN) QN <= 1'b0;\n    else QN <= ~D;\n"
                "endmodule\n")
    return None


def main():
    parser = argparse.ArgumentParser(description="simulation models of the kit's cells for every threshold")
    parser.add_argument("kit_models", help="folder of the kit's RVT Verilog models")
    parser.add_argument("output")
    options = parser.parse_args()

    sources = sorted(pathlib.Path(options.kit_models).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        print(f"cell_models: no models in {options.kit_models}", file=sys.stderr)
        return 1

    parts = ["`timescale 1ns / 1ps\n"]
    written = 0
    for source in sources:
        sequential = "_SEQ_" in source.name
        for match in BLOCK.finditer(source.read_text()):
            keyword, name = match.group(1), match.group(2)
            if keyword == "primitive" or not name.endswith("_ASAP7_75t_R"):
                continue
            base = name[: -len("_R")]
            for threshold in THRESHOLDS:
                cell = f"{base}_{threshold}"
                if sequential:
                    text = sequential_model(cell)
                    if text is None:
                        print(f"cell_models: no model for {cell}", file=sys.stderr)
                        return 1
                else:
                    text = match.group(0).replace(name, cell, 1) + "\n"
                parts.append(text)
                written += 1

    pathlib.Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    pathlib.Path(options.output).write_text("".join(parts))
    print(f"cell_models: {written} cells in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
