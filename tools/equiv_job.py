#!/usr/bin/env python3
"""Write the eqcheck job that proves the lane's placed netlist equal to its RTL."""
import os
import shutil
import sys
from pathlib import Path


def main():
    build = Path(sys.argv[1])
    folder = build / "equiv"
    shutil.copytree(build / "stages", folder / "in" / "stages", dirs_exist_ok=True)
    libraries = [os.environ["LIB_SLOW"], *os.environ["MACRO_LIB_SLOW"].split()]
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'cid_lane'",
        "verilog_design2_top: 'cid_lane'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in libraries) + "]",
        "mode: replace",
        "golden_x: dont_care",
        "coarse_cells: true",
        "clock: ['cclk', 'rclk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "reset: {cclk_rst_n: 0, rclk_rst_n: 0}",
        "reset_cycles: 4",
        "unset_registers: chosen_after_reset",
        "hints: ['in/stages']",
        f"threads: {os.environ.get('THREADS', '4')}",
        "budget_wall_s: 900",
        "report_json: 'report.json'",
    ]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
