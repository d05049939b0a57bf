#!/usr/bin/env python3
import json
import pathlib
import re

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
PACKAGES = ["rtl/zdec_pkg.sv", "rtl/zdec_ring_pkg.sv"]
PLUSARGS = ["+test=workload", "+test=long_frame", "+test=formats", "+test=passthrough", "+test=errors",
            "+test=order", "+test=oversized", "+test=reset_core", "+test=reset_apb", "+test=backpressure",
            "+test=registers"]
MACROS = ["fakeram_256x64", "fakeram7_256x32"]


def modules():
    found = {}
    for path in sorted(RTL.glob("*.sv")):
        text = path.read_text()
        for name in re.findall(r"^\s*module\s+(\w+)", text, re.M):
            found[name] = path
    return found


def below(top, found):
    seen, todo = set(), [top]
    while todo:
        name = todo.pop()
        if name in seen or name not in found:
            continue
        seen.add(name)
        text = re.sub(r"//.*", "", found[name].read_text())
        for other in found:
            if other != name and re.search(rf"^\s*{other}\b(\s*#\s*\(.*?\))?\s+\w+\s*\(", text, re.M | re.S):
                todo.append(other)
    return seen


def file_list(names, found):
    files = [p for p in PACKAGES if (ROOT / p).exists()]
    files += sorted({str(found[n].relative_to(ROOT)) for n in names} - set(files))
    return files


def design(top, files, bench):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}] +
                  ([{"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}] if top == "zdec" else []),
        "reset": {"port": "rst_n", "active": "low", "sync": top == "zdec_lane"},
        "more_resets": [{"port": "apb_presetn", "active": "low", "sync": False}] if top == "zdec" else [],
        "bench": bench,
        "spec": "doc/interface.rst",
        "model": "model/zdec_model.py",
        "macros": MACROS + (["zdec_lane"] if top == "zdec" else []),
        "platform": "asap7",
        "flow": {"config": "flow/flow.mk", "sdc": [f"constraints/{top}_func.sdc", f"constraints/{top}_shift.sdc"]},
        "goal": {"figure": "bench_checker_bytes_per_cycle" if top == "zdec" else "bench_huffman_lookups_per_cycle",
                 "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    found = modules()
    bench_files = [line.strip() for line in (ROOT / "tb/bench.f").read_text().split("\n") if line.strip()]
    top_files = file_list(below("zdec", found), found)
    lane_files = file_list(below("zdec_lane", found), found)
    top_bench = {"top": "zdec_tb", "files": bench_files, "inc": [], "data": ["tests/cases"], "seconds": 40,
                 "plusargs": PLUSARGS, "timescale": "1ns/1ps"}
    rest = [f for f in top_files if f not in lane_files or f in PACKAGES]
    lane_bench = dict(top_bench, files=rest + bench_files, instance="dut.u_lane_0")
    out = ROOT / "designs"
    out.mkdir(exist_ok=True)
    (out / "zdec.json").write_text(json.dumps(design("zdec", top_files, top_bench), indent=2) + "\n")
    (out / "zdec_lane.json").write_text(json.dumps(design("zdec_lane", lane_files, lane_bench), indent=2) + "\n")


if __name__ == "__main__":
    main()
