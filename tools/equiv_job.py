import sys

job, top, clock, libs = sys.argv[1:5]
lines = [
    "input_paths:",
    "  - ['in/ref.v', 'in/ref.v.boxes']",
    "  - ['in/net.v', 'in/ref.v.boxes']",
    f"verilog_design1_top: '{top}'",
    f"verilog_design2_top: '{top}'",
    "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libs.split()) + "]",
    "mode: replace",
    "golden_x: free",
    "coarse_cells: true",
    f"clock: ['{clock}']",
    "hints: ['in/st']",
    "constants: {scan_en: 0, test_mode: 0}",
    "reset: {rst_n: 0}",
    "reset_cycles: 4",
    "budget_wall_s: 600",
]
open(job, "w").write("\n".join(lines) + "\n")
