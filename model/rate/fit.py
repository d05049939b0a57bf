import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from trace import read_trace
from units import stream_units


def least_squares(rows, values):
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * value for row, value in zip(rows, values)) for i in range(size)]
    for i in range(size):
        pivot = max(range(i, size), key=lambda r: abs(matrix[r][i]))
        matrix[i], matrix[pivot] = matrix[pivot], matrix[i]
        vector[i], vector[pivot] = vector[pivot], vector[i]
        for r in range(size):
            if r != i:
                factor = matrix[r][i] / matrix[i][i]
                for c in range(size):
                    matrix[r][c] -= factor * matrix[i][c]
                vector[r] -= factor * vector[i]
    return [vector[i] / matrix[i][i] for i in range(size)]


def report(name, rows, values):
    weights = least_squares(rows, values)
    errors = [abs(sum(w * x for w, x in zip(weights, row)) - value) for row, value in zip(rows, values)]
    return (f"{name}: " + ", ".join(f"{w:.4g}" for w in weights)
            + f" (mean error {sum(errors) / len(errors):.1f}, largest {max(errors):.0f})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--traces", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pairs = []
    for name in ("long_frame", "workload"):
        trace_units, _ = read_trace(Path(arguments.traces) / f"{name}.trace")
        for traced, unit in zip(trace_units, stream_units(name)):
            pairs.append((traced, unit))
    compressed = [(t, u) for t, u in pairs if u.kind == "compressed"]
    first = [(t, u) for t, u in compressed if u.first]

    lines = [
        report("receive: fixed, a block byte",
               [[1, u.block_size] for t, u in pairs], [t["receive_done"] - t["receive_start"] for t, u in pairs]),
        report("literals: fixed, a literal, a block byte, Huffman description",
               [[1, u.literals, u.block_size, int(u.literal_mode == "huffman")] for t, u in compressed],
               [t["literals_done"] - t["receive_done"] for t, u in compressed]),
        report("bitstream copy: fixed, a block byte, a literal",
               [[1, u.block_size, u.literals] for t, u in compressed],
               [t["decoders_free"] - t["literals_done"] for t, u in compressed]),
    ]
    for traced, unit in first:
        build = traced["sequences_done"] - traced["sequences_start"] - 2 * len(unit.sequences)
        lines.append(f"first unit, logs {unit.table_logs}: {len(unit.sequences)} records, "
                     f"{build} cycles from sequences start to the first record at two cycles a record")
    chain = [(a, b) for a, b in zip(pairs, pairs[1:]) if "handoff_in" in b[0] and not a[0].get("first")]
    handoffs = sorted(b[0]["handoff_in"] - a[0]["exec_done"] for a, b in chain)
    lines.append(f"executor done to handoff at the next lane: least {handoffs[0]}, "
                 f"median {handoffs[len(handoffs) // 2]}")
    text = "\n".join(lines)
    print(text)
    Path(arguments.out).write_text(text + "\n")


if __name__ == "__main__":
    main()
