import argparse
import sys
from dataclasses import replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from engine import Costs, Structure, run_stream
from executor import ExecOptions
from structures import built_c4
from units import stream_units

# Rate profiles of the RTL (make rate-profile): the release 1.0 design at
# commit 04d50f3, rate steps P1 to P3 at commit dea6b16 and step C4 at commit
# 69464cd, each with the model's options for those steps.
PROFILES = {
    "04d50f3": (lambda costs: Structure(costs=costs), {
        "workload": {"rate": 6.414, "exec_cycles": 156010, "start_gap": 954.0, "units": 173},
        "long_frame": {"rate": 7.057, "exec_cycles": 147981, "start_gap": 1164.0, "units": 129},
    }),
    "dea6b16": (lambda costs: Structure(costs=costs, output_rate=1.0, early_sequences=True,
                                        exec_options=replace(ExecOptions(), hold_back_next=True)), {
        "workload": {"rate": 7.252, "exec_cycles": 145005, "start_gap": 840.2, "units": 173},
        "long_frame": {"rate": 7.253, "exec_cycles": 143144, "start_gap": 1124.2, "units": 129},
    }),
    "69464cd": (built_c4, {
        "workload": {"rate": 7.397, "exec_cycles": 411802, "start_gap": 815.7, "units": 173},
        "long_frame": {"rate": 7.439, "exec_cycles": 547341, "start_gap": 1065.8, "units": 129},
    }),
}
LIMIT = 0.02
GATE_FAILED = 3                      # distinct from a crash


def calibration_rows(costs):
    rows = []
    for commit, (structure, profile) in PROFILES.items():
        rows += profile_rows(commit, structure(costs), profile)
    return rows


def profile_rows(commit, structure, profile):
    rows = []
    for name, figures in profile.items():
        units = stream_units(name)
        if len(units) != figures["units"]:
            raise SystemExit(f"{name}: {len(units)} units decoded, the profile has {figures['units']}")
        result = run_stream(units, structure)
        model = {"rate": result.rate, "exec_cycles": result.exec_cycles, "start_gap": result.start_gap}
        for key in ("rate", "exec_cycles", "start_gap"):
            error = model[key] / figures[key] - 1
            rows.append((f"{commit} {name}", key, figures[key], model[key], error))
        rows.append((f"{commit} {name}", "exec_cycles_per_unit", figures["exec_cycles"] / figures["units"],
                     result.exec_cycles / len(units), result.exec_cycles / figures["exec_cycles"] - 1))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bad", action="store_true", help="handoff 55 cycles too long")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    costs = Costs()
    if arguments.bad:
        costs = replace(costs, handoff=costs.handoff + 55)
    rows = calibration_rows(costs)

    lines = [f"{'run':<19} {'figure':<21} {'RTL':>10} {'model':>10} {'error':>8}"]
    failed = 0
    for name, key, rtl, model, error in rows:
        mark = ""
        if abs(error) > LIMIT:
            mark = "  OFF"
            failed += 1
        lines.append(f"{name:<19} {key:<21} {rtl:>10.3f} {model:>10.3f} {100 * error:>7.2f}%{mark}")
    lines.append(f"CALIBRATION {'FAIL' if failed else 'PASS'}: {failed} of {len(rows)} figures off by more "
                 f"than {100 * LIMIT:.0f}%" + (" (handoff 55 cycles too long)" if arguments.bad else ""))
    text = "\n".join(lines)
    print(text)
    Path(arguments.out).write_text(text + "\n")
    return GATE_FAILED if failed else 0


if __name__ == "__main__":
    sys.exit(main())
