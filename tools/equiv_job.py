import argparse


def quoted(words):
    return "[" + ", ".join(f"'{word}'" for word in words) + "]"


parser = argparse.ArgumentParser()
parser.add_argument("job")
parser.add_argument("--top", required=True)
parser.add_argument("--clocks", required=True)
parser.add_argument("--libs", required=True)
parser.add_argument("--golden", default="in/ref.v")
parser.add_argument("--netlist", default="in/net.v")
parser.add_argument("--hints", default="in/st")
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--budget", type=int, default=300)
args = parser.parse_args()

boxes = args.golden + ".boxes"
lines = [
    "input_paths:",
    f"  - ['{args.golden}', '{boxes}']",
    f"  - ['{args.netlist}', '{boxes}']",
    f"verilog_design1_top: '{args.top}'",
    f"verilog_design2_top: '{args.top}'",
    "liberty_files: " + quoted(args.libs.split()),
    "report_json: report.json",
    "",
    "# CLAIM",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    "clock: " + quoted(args.clocks.split()),
    "constants: {scan_en: 0, test_mode: 0}",
    "reset: {rst_n: 0}",
    "reset_cycles: 4",
    "",
    "# SEARCH",
    # Registers keep their names and the stages give their polarity, so only
    # registers that were moved need a search. Without the stages no proof is
    # found, and a search over every register took the whole budget where the
    # two sides came from different RTL.
    "search: moved",
    "hints: " + quoted([args.hints]),
    f"threads: {args.threads}",
    f"budget_wall_s: {args.budget}",
]
with open(args.job, "w") as job:
    job.write("\n".join(lines) + "\n")
