#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# grade.py  Long-life grade applied to a run-time kit copy
# -----------------------------------------------------------------------------

import argparse
import os
import shutil
import sys
from pathlib import Path

# =============================================================================
# Grade
# =============================================================================

CELL_DERATE = {"late": 1.10, "early": 0.95}
NET_DERATE = {"late": 1.05, "early": 0.95}

# The SRAM views are typical only, so they carry a wider derate.
MACRO_DERATE = {"late": 1.15, "early": 0.90}
MACROS = ["fakeram_256x128", "fakeram7_64x256"]

MAX_TRANSITION_DATA_PS = 70
MAX_TRANSITION_CLOCK_PS = 40

TRUNK_LAYERS = {"meq_cluster": ("M5", "M6"), "meq_top": ("M6", "M7")}

# Kit values that the grade may only tighten
KIT_DERATE = 1.0
KIT_MAX_TRANSITION_PS = 320


def check_tightens():
    assert CELL_DERATE["late"] >= KIT_DERATE and CELL_DERATE["early"] <= KIT_DERATE
    assert NET_DERATE["late"] >= KIT_DERATE and NET_DERATE["early"] <= KIT_DERATE
    assert MACRO_DERATE["late"] >= CELL_DERATE["late"]
    assert MACRO_DERATE["early"] <= CELL_DERATE["early"]
    assert MAX_TRANSITION_CLOCK_PS <= MAX_TRANSITION_DATA_PS <= KIT_MAX_TRANSITION_PS


# =============================================================================
# Outputs
# =============================================================================

def grade_sdc():
    lines = [
        "# grade.sdc  Derates and transition limits of the grade",
        "",
        "# Cells and nets",
        f"set_timing_derate -late  {CELL_DERATE['late']:.2f} -cell_delay",
        f"set_timing_derate -early {CELL_DERATE['early']:.2f} -cell_delay",
        f"set_timing_derate -late  {NET_DERATE['late']:.2f} -net_delay",
        f"set_timing_derate -early {NET_DERATE['early']:.2f} -net_delay",
        "",
        "# SRAM macros, typical views only",
        f"set sram_cells [get_lib_cells -quiet {{{' '.join('*/' + m for m in MACROS)}}}]",
        "if {[llength $sram_cells]} {",
        f"    set_timing_derate -late  {MACRO_DERATE['late']:.2f} -cell_delay $sram_cells",
        f"    set_timing_derate -early {MACRO_DERATE['early']:.2f} -cell_delay $sram_cells",
        "}",
        "",
        "# Transitions",
        f"set_max_transition {MAX_TRANSITION_DATA_PS} [current_design]",
        f"set_max_transition {MAX_TRANSITION_CLOCK_PS} -clock_path [all_clocks]",
        "",
    ]
    return "\n".join(lines)


def grade_mk():
    lines = [
        "# grade.mk  Grade settings for the flow",
        "",
        f"GRADE_MAX_TRANSITION_DATA  = {MAX_TRANSITION_DATA_PS}",
        f"GRADE_MAX_TRANSITION_CLOCK = {MAX_TRANSITION_CLOCK_PS}",
        f"GRADE_MACROS               = {' '.join(MACROS)}",
    ]
    for level, layers in TRUNK_LAYERS.items():
        lines.append(f"GRADE_TRUNK_LAYERS_{level:<11} = {' '.join(layers)}")
    lines.append("")
    return "\n".join(lines)


# =============================================================================
# Kit copy
# =============================================================================

def copy_kit(source, target):
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(source, target, symlinks=False)


def main():
    parser = argparse.ArgumentParser(description="Apply the grade to a run-time copy of the ASAP7 platform.")
    parser.add_argument("--out", required=True, help="folder of the graded platform")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    check_tightens()
    source = Path(arguments.kit)
    target = Path(arguments.out)
    if not (source / "config.mk").is_file():
        sys.exit(f"grade: no ASAP7 platform at {source}")

    copy_kit(source, target)
    (target / "grade.sdc").write_text(grade_sdc())
    (target / "grade.mk").write_text(grade_mk())
    print(f"grade: {target}")


if __name__ == "__main__":
    main()
