# -----------------------------------------------------------------------------
# test_checks.py  The project's own landing checks on tiny inputs
# -----------------------------------------------------------------------------

"""Each check script is run on small inputs written here into a temporary
folder: one that passes, one that misses a target (exit 1) and one with a
missing or unreadable input (exit 2). No build is needed."""

import importlib.util
import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPTS = ROOT / "scripts"
MODES = ("func", "shift", "capture")
CORNERS = ("slow", "fast")


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script), *map(str, arguments)],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


def lef(*macros):
    """LEF text of (name, class, width, height) masters."""
    body = "".join(f"MACRO {name}\n  CLASS {kind} ;\n  SIZE {width} BY {height} ;\nEND {name}\n\n"
                   for name, kind, width, height in macros)
    return f"VERSION 5.8 ;\n{body}END LIBRARY\n"


def def_text(design, die, components, pins="", nets="", rows=""):
    """DEF text in um: die (x0, y0, x1, y1), components (name, master, x, y, orientation)."""
    scale = 1000
    lines = [f"VERSION 5.8 ;", f"DESIGN {design} ;", f"UNITS DISTANCE MICRONS {scale} ;",
             "DIEAREA ( {} {} ) ( {} {} ) ;".format(*(round(v * scale) for v in die)), rows,
             f"COMPONENTS {len(components)} ;"]
    for name, master, x, y, orientation in components:
        lines.append(f"    - {name} {master} + PLACED ( {round(x * scale)} {round(y * scale)} ) {orientation} ;")
    lines += ["END COMPONENTS", f"PINS {pins.count(' - ')} ;", pins, "END PINS",
              f"NETS {nets.count(' - ')} ;", nets, "END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def pending(tmp_path, *keys):
    return write(tmp_path / "pending", "# key  reason\n" + "".join(f"{key}  test row\n" for key in keys))


# =============================================================================
# check_slack.py
# =============================================================================

def slack_level(tmp_path, placed=5.0, setup=2.0, hold=1.0, first_line=None):
    folder = tmp_path / "meq_cluster"
    for mode in MODES:
        write(folder / "reports" / f"place_{mode}.txt", f"meq_cluster {mode}: wns {placed} ps, tns 0.0 ps, cells 10\n")
        for corner in CORNERS:
            write(folder / "reports" / f"final_{mode}_{corner}.txt",
                  first_line or f"meq_cluster final {mode} {corner}: setup wns {setup} ps, tns 0.0 ps, "
                                f"hold wns {hold} ps, tns 0.0 ps, cells 10\n")
    write(folder / "reports" / "asap7" / "meq_cluster" / "base" / "5_route_drc.rpt", "")
    return folder


def test_slack_passes(tmp_path):
    code, out = run("check_slack.py", "--pending", pending(tmp_path), slack_level(tmp_path))
    assert code == 0, out


def test_slack_misses_on_negative_unlisted(tmp_path):
    code, out = run("check_slack.py", "--pending", pending(tmp_path), slack_level(tmp_path, hold=-3.0))
    assert code == 1, out
    assert "final_hold_meq_cluster_func_slow" in out


def test_slack_placed_within_goal_passes(tmp_path):
    code, out = run("check_slack.py", "--pending", pending(tmp_path), slack_level(tmp_path, placed=-20.0))
    assert code == 0, out


def test_slack_placed_beyond_goal_misses(tmp_path):
    code, out = run("check_slack.py", "--pending", pending(tmp_path), slack_level(tmp_path, placed=-40.0))
    assert code == 1, out
    assert "placed_wns_meq_cluster_func" in out


def test_slack_listed_negative_passes(tmp_path):
    keys = [f"final_hold_meq_cluster_{mode}_{corner}" for mode in MODES for corner in CORNERS]
    code, out = run("check_slack.py", "--pending", pending(tmp_path, *keys), slack_level(tmp_path, hold=-3.0))
    assert code == 0, out


def test_slack_missing_report(tmp_path):
    folder = slack_level(tmp_path)
    (folder / "reports" / "final_func_fast.txt").unlink()
    code, out = run("check_slack.py", "--pending", pending(tmp_path), folder)
    assert code == 2, out


def test_slack_unparsed_first_line(tmp_path):
    folder = slack_level(tmp_path, first_line="Error: flat_timing.tcl, 12\n")
    code, out = run("check_slack.py", "--pending", pending(tmp_path), folder)
    assert code == 2, out


def test_slack_missing_report_fails(tmp_path):
    folder = slack_level(tmp_path)
    (folder / "reports" / "final_func_fast.txt").unlink()
    code, out = run("check_slack.py", "--pending", pending(tmp_path), folder)
    assert code != 0 and "missing" in out, out


# =============================================================================
# check_floorplan.py
# =============================================================================

GRADE_SDC = """set_timing_derate -late  1.10 -cell_delay
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -net_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.15 -cell_delay $sram_cells
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_max_transition 70 [current_design]
set_max_transition 40 -clock_path [all_clocks]
"""
GRADE_MK = "GRADE_TRUNK_LAYERS_meq_cluster = M5 M6\nGRADE_TRUNK_LAYERS_meq_top     = M6 M7\n"


def grade(tmp_path, extra=()):
    folder = tmp_path / "grade"
    write(folder / "grade.sdc", GRADE_SDC)
    write(folder / "grade.mk", GRADE_MK)
    cells = [("SDFHx1_ASAP7_75t_L", "CORE", 1.0, 0.27), ("INVx1_ASAP7_75t_L", "CORE", 0.162, 0.27),
             ("TAPCELL_ASAP7_75t_L", "CORE WELLTAP", 0.108, 0.27)]
    write(folder / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef", lef(*cells))
    write(folder / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
          lef(("FILLERxp5_ASAP7_75t_R", "CORE SPACER", 0.054, 0.27), *extra))
    write(folder / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
          lef(("INVx1_ASAP7_75t_SL", "CORE", 0.162, 0.27), ("FILLERxp5_ASAP7_75t_SL", "CORE SPACER", 0.054, 0.27)))
    write(folder / "lef" / "fakeram_256x128.lef", lef(("fakeram_256x128", "BLOCK", 16.72, 84.0)))
    write(folder / "lef" / "fakeram7_64x256.lef", lef())
    return folder


def placed_cluster(tmp_path, north_pin=False):
    """A 100 x 130 um partition with 16 one-flop scan chains, pins on the south edge."""
    folder = tmp_path / "meq_cluster"
    die = (0, 0, 100, 130)
    components = [(f"f{c}", "SDFHx1_ASAP7_75t_L", 10 + 5 * c, 20, "N") for c in range(16)]
    pins = ["    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) + PLACED ( 50000 0 ) N ;"]
    nets = []
    for c in range(16):
        for port, x in ((f"scan_in[{c}]", 2 + 2 * c), (f"scan_out[{c}]", 60 + 2 * c)):
            y = 130 if north_pin and c == 3 and port.startswith("scan_out") else 0
            pins.append(f"    - {port} + NET {port} + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 0 ) ( 10 10 ) "
                        f"+ PLACED ( {x * 1000} {y * 1000} ) N ;")
        nets.append(f"    - si{c} ( PIN scan_in[{c}] ) ( f{c} SI ) + USE SIGNAL ;")
        nets.append(f"    - so{c} ( f{c} QN ) ( PIN scan_out[{c}] ) + USE SIGNAL ;")
    write(folder / "place" / "meq_cluster.def",
          def_text("meq_cluster", die, components, "\n".join(pins), "\n".join(nets)))
    write(folder / "floorplan" / "geometry.json",
          json.dumps({"core": [1.08, 1.08, 98.92, 128.92], "utilization": 0.62, "blockages": [], "macros": []}))
    return folder


def test_floorplan_passes(tmp_path):
    code, out = run("check_floorplan.py", placed_cluster(tmp_path), "--grade", grade(tmp_path))
    assert code == 0, out


def test_floorplan_misses_on_pin_off_its_edge(tmp_path):
    code, out = run("check_floorplan.py", placed_cluster(tmp_path, north_pin=True), "--grade", grade(tmp_path))
    assert code == 1, out
    assert "FAIL meq_cluster: every signal pin on the south edge" in out


def test_floorplan_missing_geometry(tmp_path):
    folder = placed_cluster(tmp_path)
    (folder / "floorplan" / "geometry.json").unlink()
    code, out = run("check_floorplan.py", folder, "--grade", grade(tmp_path))
    assert code == 2, out


def floorplan_module():
    spec = importlib.util.spec_from_file_location("check_floorplan", SCRIPTS / "check_floorplan.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


PARTITION_PLAN = [{"instance": "u_cluster_0", "x": 1.08, "y": 422.82}, {"instance": "u_cluster_1", "x": 224.336, "y": 422.82},
                  {"instance": "u_cluster_2", "x": 1.08, "y": 1.08}, {"instance": "u_cluster_3", "x": 224.336, "y": 1.08}]


def test_floorplan_partitions_on_tracks_pass():
    placed = [(1.104, 422.82), (224.352, 422.82), (1.104, 1.08), (224.352, 1.08)]
    assert floorplan_module().partition_misses(placed, PARTITION_PLAN) == []


def test_floorplan_partition_moved_misses():
    placed = [(1.104, 422.82), (225.352, 422.82), (1.104, 1.08), (224.352, 1.08)]
    missed = floorplan_module().partition_misses(placed, PARTITION_PLAN)
    assert missed == ["u_cluster_1 at 224.336, 422.820", "unplanned partition at 225.352, 422.820"]


def test_floorplan_partition_missing_misses():
    placed = [(1.104, 422.82), (1.104, 1.08), (224.352, 1.08)]
    assert floorplan_module().partition_misses(placed, PARTITION_PLAN) == ["u_cluster_1 at 224.336, 422.820"]


# =============================================================================
# trunk_layers.py
# =============================================================================

def clock_def(tmp_path, trunk_layer="M5", routed=True):
    """A clock port driving a buffer (trunk) that drives one flop (leaf)."""
    components = [("b0", "BUFx4_ASAP7_75t_L", 10, 10, "N"), ("f0", "DFFHQNx1_ASAP7_75t_L", 30, 10, "N")]
    trunk = f" + ROUTED {trunk_layer} ( 0 10000 ) ( 10000 * )" if routed else ""
    nets = (f"    - clk ( PIN clk ) ( b0 A ) + USE CLOCK{trunk} ;\n"
            f"    - ck0 ( b0 Y ) ( f0 CLK ) + USE CLOCK + ROUTED M3 ( 10000 10000 ) ( 30000 * ) ;")
    return write(tmp_path / "meq_cluster.def", def_text("meq_cluster", (0, 0, 50, 50), components, "", nets))


def test_trunk_passes(tmp_path):
    code, out = run("trunk_layers.py", clock_def(tmp_path), "--layers", "M5", "M6")
    assert code == 0, out


def test_trunk_misses_on_wrong_layer(tmp_path):
    code, out = run("trunk_layers.py", clock_def(tmp_path, trunk_layer="M3"), "--layers", "M5", "M6")
    assert code == 1, out
    assert "FAIL trunk on M5-M6: 0.0%" in out


def test_trunk_missing_def(tmp_path):
    code, out = run("trunk_layers.py", tmp_path / "none.def", "--layers", "M5", "M6")
    assert code == 2, out


def test_trunk_unrouted(tmp_path):
    code, out = run("trunk_layers.py", clock_def(tmp_path, routed=False), "--layers", "M5", "M6")
    assert code == 2, out


# =============================================================================
# check_hierarchy.py
# =============================================================================

def flat_reports(tmp_path, setup=3.0, hold=1.0, skew_hierarchy=110.0, skew_partition=40.0, first_line=None):
    folder = tmp_path / "hierarchy"
    for mode in MODES:
        for corner in CORNERS:
            write(folder / f"flat_{mode}_{corner}.txt",
                  first_line or f"meq_top flat {mode} {corner}: setup wns {setup} ps, tns 0.0 ps, hold wns {hold} ps, "
                                f"tns 0.0 ps, skew hierarchy {skew_hierarchy} ps, skew partition {skew_partition} ps "
                                f"(u_cluster_2), registers 100, macros 4\n\nworst paths\n")
    return folder


def test_hierarchy_passes(tmp_path):
    code, out = run("check_hierarchy.py", "--pending", pending(tmp_path), flat_reports(tmp_path))
    assert code == 0, out


def test_hierarchy_misses_on_negative_unlisted(tmp_path):
    code, out = run("check_hierarchy.py", "--pending", pending(tmp_path), flat_reports(tmp_path, setup=-4.5))
    assert code == 1, out
    assert "flat_setup_func_slow" in out


def test_hierarchy_listed_negative_passes(tmp_path):
    keys = [f"flat_hold_{mode}_{corner}" for mode in MODES for corner in CORNERS]
    code, out = run("check_hierarchy.py", "--pending", pending(tmp_path, *keys), flat_reports(tmp_path, hold=-2.0))
    assert code == 0, out


def test_hierarchy_misses_on_skew(tmp_path):
    code, out = run("check_hierarchy.py", "--pending", pending(tmp_path),
                    flat_reports(tmp_path, skew_hierarchy=121.0, skew_partition=60.5))
    assert code == 1, out
    assert "skew_hierarchy_slow" in out and "skew_partition_fast" in out


def test_hierarchy_unparsed_first_line(tmp_path):
    folder = flat_reports(tmp_path, first_line="Error: flat_timing.tcl, 80 no such file\n")
    code, out = run("check_hierarchy.py", "--pending", pending(tmp_path), folder)
    assert code == 2, out


def test_hierarchy_missing_report(tmp_path):
    folder = flat_reports(tmp_path)
    (folder / "flat_capture_fast.txt").unlink()
    code, out = run("check_hierarchy.py", "--pending", pending(tmp_path), folder)
    assert code == 2, out


# =============================================================================
# check_targets.py
# =============================================================================

ROW = "ROW ROW_0 asap7sc7p5t {x} {y} N DO {count} BY 1 STEP 54 0 ;"


def routed_cluster(tmp_path, slvt=1):
    """Four logic cells (slvt of them SLVT), five SLVT fillers and a tap."""
    folder = tmp_path / "meq_cluster"
    components = [(f"i{n}", "INVx1_ASAP7_75t_SL" if n < slvt else "INVx1_ASAP7_75t_L", 2 + n, 2, "N")
                  for n in range(4)]
    components += [(f"fill{n}", "FILLERxp5_ASAP7_75t_SL", 10 + n, 2, "N") for n in range(5)]
    components += [("tap0", "TAPCELL_ASAP7_75t_L", 20, 2, "N")]
    write(folder / "final" / "meq_cluster.def",
          def_text("meq_cluster", (0, 0, 20, 26), components, rows=ROW.format(x=1080, y=1080, count=330)))
    return folder


def routed_top(tmp_path, channel=12.0):
    """Four 50 x 60 um partitions at the corners around a 100 um strip with
    one weight macro in its middle; the west-east channel is given."""
    folder = tmp_path / "meq_top"
    write(tmp_path / "meq_cluster" / "abstract" / "meq_cluster.lef", lef(("meq_cluster", "BLOCK", 50.0, 60.0)))
    margin = 1.08
    east = margin + 50 + channel
    width = east + 50 + margin
    height = margin + 60 + 100 + 60 + margin
    components = [("u_cluster_0", "meq_cluster", margin, height - margin - 60, "N"),
                  ("u_cluster_1", "meq_cluster", east, height - margin - 60, "N"),
                  ("u_cluster_2", "meq_cluster", margin, margin, "FS"),
                  ("u_cluster_3", "meq_cluster", east, margin, "FS"),
                  ("u_weight", "fakeram_256x128", width / 2 - 8.36, margin + 60 + 8, "FN"),
                  ("i0", "INVx1_ASAP7_75t_L", 5, 70, "N")]
    rows = ROW.format(x=1080, y=1080, count=round((width - 2 * margin) / 0.054)) + "\n" + \
        ROW.format(x=1080, y=round((height - margin - 0.27) * 1000), count=round((width - 2 * margin) / 0.054))
    write(folder / "final" / "meq_top.def", def_text("meq_top", (0, 0, width, height), components, rows=rows))
    return folder


def test_targets_pass(tmp_path):
    code, out = run("check_targets.py", routed_cluster(tmp_path), routed_top(tmp_path), "--grade", grade(tmp_path))
    assert code == 0, out
    assert "SLVT share 25.0% of 4 logic instances" in out and "60.0% of all 10 instances" in out
    assert "ok   meq_top: 10 channels 1.08 to 12.00 um wide, 0 over 12 um" in out


def test_targets_miss_on_slvt_share(tmp_path):
    code, out = run("check_targets.py", routed_cluster(tmp_path, slvt=2), "--grade", grade(tmp_path))
    assert code == 1, out
    assert "FAIL meq_cluster: SLVT share 50.0%" in out


def test_targets_miss_on_channel(tmp_path):
    routed_cluster(tmp_path)
    code, out = run("check_targets.py", routed_top(tmp_path, channel=14.0), "--grade", grade(tmp_path))
    assert code == 1, out
    assert "FAIL meq_top: 10 channels 1.08 to 14.00 um wide, 2 over 12 um" in out
    assert "channel 14.00 um wide along 60.0 um: u_cluster_0 (meq_cluster) east to u_cluster_1" in out


def test_targets_folder_of_another_name(tmp_path):
    routed_cluster(tmp_path)
    folder = routed_top(tmp_path, channel=14.0).rename(tmp_path / "meq_top_eco")
    code, out = run("check_targets.py", f"{folder}:meq_top", "--grade", grade(tmp_path))
    assert code == 1, out
    assert "FAIL meq_top: 10 channels 1.08 to 14.00 um wide, 2 over 12 um" in out


def test_targets_folder_of_unknown_level(tmp_path):
    folder = routed_top(tmp_path).rename(tmp_path / "meq_top_eco")
    code, out = run("check_targets.py", folder, "--grade", grade(tmp_path))
    assert code == 2, out


def test_targets_missing_def(tmp_path):
    folder = routed_cluster(tmp_path)
    (folder / "final" / "meq_cluster.def").unlink()
    code, out = run("check_targets.py", folder, "--grade", grade(tmp_path))
    assert code == 2, out


def test_targets_unreadable_def(tmp_path):
    folder = routed_cluster(tmp_path)
    write(folder / "final" / "meq_cluster.def", "not a DEF\n")
    code, out = run("check_targets.py", folder, "--grade", grade(tmp_path))
    assert code == 2, out


# =============================================================================
# GDS merge of the partition into the top
# =============================================================================

def merge_inputs(folder, placeholder_shape=False):
    """A top with an empty block cell and a via that the block draws otherwise."""
    import klayout.db as db
    block = db.Layout()
    block.dbu = 0.00025
    metal = block.layer(60, 0)
    via = block.create_cell("VIA_CUT")
    via.shapes(metal).insert(db.Box(-240, -256, 240, 256))
    block_top = block.create_cell("block")
    block_top.shapes(metal).insert(db.Box(0, 0, 4000, 400))
    block_top.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(1000, 200))))
    block.write(str(folder / "block.gds"))

    top = db.Layout()
    top.dbu = 0.00025
    metal = top.layer(60, 0)
    via = top.create_cell("VIA_CUT")
    via.shapes(metal).insert(db.Box(-240, -360, 240, 360))
    empty = top.create_cell("block")
    if placeholder_shape:
        empty.shapes(metal).insert(db.Box(0, 0, 10, 10))
    design = top.create_cell("top")
    design.insert(db.CellInstArray(empty.cell_index(), db.Trans(db.Vector(0, 0))))
    design.insert(db.CellInstArray(via.cell_index(), db.Trans(db.Vector(9000, 0))))
    top.write(str(folder / "top.gds"))


def run_merge(folder):
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "scripts" / "merge_gds.py"),
                             str(folder / "top.gds"), str(folder / "block.gds"), "--block", "block",
                             "--output", str(folder / "merged.gds")],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_merge_keeps_the_block_drawing(tmp_path):
    import klayout.db as db
    merge_inputs(tmp_path)
    code, output = run_merge(tmp_path)
    assert code == 0, output
    assert "renamed top_VIA_CUT" in output
    merged = db.Layout()
    merged.read(str(tmp_path / "merged.gds"))
    assert merged.cell("VIA_CUT").bbox().height() == 512
    assert merged.cell("top_VIA_CUT").bbox().height() == 720
    assert merged.cell("block_placeholder") is None


def test_merge_refuses_a_drawn_placeholder(tmp_path):
    merge_inputs(tmp_path, placeholder_shape=True)
    code, output = run_merge(tmp_path)
    assert code == 2, output


def test_merge_comparison_sees_a_moved_cell(tmp_path):
    import klayout.db as db
    sys.path.insert(0, str(ROOT / "flow" / "scripts"))
    import merge_gds
    merge_inputs(tmp_path)
    left = db.Layout()
    left.read(str(tmp_path / "block.gds"))
    right = db.Layout()
    right.read(str(tmp_path / "block.gds"))
    moved = right.cell("block")
    for instance in list(moved.each_inst()):
        instance.transform(db.Trans(db.Vector(4, 0)))
    assert merge_gds.cell_differences(left, left.cell("block"), right, moved) == ["placed cells"]
    assert merge_gds.cell_differences(left, left.cell("block"), left, left.cell("block")) == []


# =============================================================================
# handoff_manifest.py
# =============================================================================

def handoff(tmp_path, skip=None):
    folder = tmp_path / "handoff"
    for level in ("meq_cluster", "meq_top"):
        names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.spef"]
        names += [f"{level}_{corner}.lib" for corner in ("slow", "typical", "fast")]
        names += [f"{level}_{mode}.sdc" for mode in MODES]
        for name in names:
            if name != skip:
                write(folder / level / name, f"{name}\n")
    write(folder / "logs" / "session.log", "left out\n")
    return folder


def test_manifest_lists_every_view(tmp_path):
    folder = handoff(tmp_path)
    code, out = run("handoff_manifest.py", folder, "--run", "r1", "--root", ROOT)
    assert code == 0, out
    lines = (folder / "manifest.csv").read_text().splitlines()
    assert lines[0].startswith("file,level,kind,corner_or_mode,size_bytes,sha256,run,commit")
    assert len(lines) == 21
    spef = next(line for line in lines if line.startswith("meq_top/meq_top.spef"))
    assert "slow typical fast" in spef and "one extraction" in spef and ",r1," in spef
    assert not any(line.startswith("logs/") for line in lines)


def test_manifest_missing_view(tmp_path):
    code, out = run("handoff_manifest.py", handoff(tmp_path, skip="meq_top_fast.lib"), "--run", "r1", "--root", ROOT)
    assert code == 2, out
    assert "meq_top/meq_top_fast.lib" in out


def test_manifest_unnamed_run(tmp_path):
    code, out = run("handoff_manifest.py", handoff(tmp_path), "--run", " ", "--root", ROOT)
    assert code == 2, out


# =============================================================================
# release_report.py
# =============================================================================

def release_inputs(tmp_path, uncertainty=True, first_line=None):
    constraints = tmp_path / "constraints"
    write(constraints / "meq_cluster_shift.sdc",
          "set scan_enable 1\nsource [file join [file dirname [info script]] meq_cluster_test.sdc]\n")
    write(constraints / "meq_cluster_test.sdc",
          "set period 10000\ncreate_clock -name clk -period $period [get_ports clk]\n"
          + ("set_clock_uncertainty -setup 21 [get_clocks clk]\nset_clock_uncertainty -hold  8  [get_clocks clk]\n"
             if uncertainty else "")
          + "source [file join $constraints_dir meq_environment.sdc]\n")
    write(constraints / "meq_environment.sdc", "set_load 10 [all_outputs]\n")
    body = write(tmp_path / "body.txt", (first_line or "meq_cluster shift slow setup: wns 4155.4 ps, tns 0.0 ps, "
                                         "0 failing endpoints") + "\n\nStartpoint: a\n")
    spef = write(tmp_path / "meq_cluster.spef", "*SPEF\n")
    grade_file = write(tmp_path / "grade.sdc", "set sram_cells [get_lib_cells -quiet {*/fakeram_256x128}]\n" + GRADE_SDC)
    return [body, "--title", "meq_cluster shift slow: setup", "--grade", grade_file,
            "--constraints", constraints / "meq_cluster_shift.sdc", "--parasitics", spef,
            "--liberty", "SS cells", "--out", tmp_path / "report.txt"]


def test_release_report_header(tmp_path):
    code, out = run("release_report.py", *release_inputs(tmp_path))
    assert code == 0, out
    text = (tmp_path / "report.txt").read_text()
    assert "meq_cluster_test.sdc" in text and "meq_environment.sdc" in text
    assert "cell delay       late             1.15  fakeram_256x128 (grade.sdc)" in text
    assert "clk              period 10000 ps" in text
    assert "setup            21 ps on clk (meq_cluster_test.sdc)" in text
    assert text.rstrip().endswith("Startpoint: a")


def test_release_report_unparsed_first_line(tmp_path):
    code, out = run("release_report.py", *release_inputs(tmp_path, first_line="Startpoint: a"))
    assert code == 2, out


def test_release_report_without_uncertainty(tmp_path):
    code, out = run("release_report.py", *release_inputs(tmp_path, uncertainty=False))
    assert code == 2, out
    assert "set_clock_uncertainty" in out


def test_release_report_missing_parasitics(tmp_path):
    arguments = release_inputs(tmp_path)
    (tmp_path / "meq_cluster.spef").unlink()
    code, out = run("release_report.py", *arguments)
    assert code == 2, out


# =============================================================================
# port_comparison.py
# =============================================================================

def port_figures(path, setup=-180.0, late=650.0, ready=True):
    lines = ["# group direction clock port late early",
             f"samples    in  clk      smp_data[0]   {setup:8.1f}    290.0",
             "samples    in  clk      smp_data[1]     -182.0    291.0",
             f"output     out clk      out_data[0]   {late:8.1f}    540.0",
             "register   in  clk_reg  reg_write_data[31]  -  -"]
    if ready:
        lines.append("ready      out clk      est_ready        638.7    531.4")
    return write(path, "\n".join(lines) + "\n")


def test_ports_agree(tmp_path):
    view = port_figures(tmp_path / "view.txt", setup=-178.0)
    layout = port_figures(tmp_path / "layout.txt")
    code, out = run("port_comparison.py", "--pair", "slow", view, layout, "--out", tmp_path / "table.txt")
    assert code == 0, out
    assert "Samples in          setup" in out and "+2.0 ps at smp_data[0]" in out
    assert "PASS" in out


def test_ports_miss_beyond_tolerance(tmp_path):
    view = port_figures(tmp_path / "view.txt", late=620.0)
    layout = port_figures(tmp_path / "layout.txt")
    code, out = run("port_comparison.py", "--pair", "fast", view, layout, "--out", tmp_path / "table.txt")
    assert code == 1, out
    assert "fast out_data[0] clock to output, late: view 620.0 ps, layout 650.0 ps" in out


def test_ports_miss_on_path_one_side(tmp_path):
    view = port_figures(tmp_path / "view.txt", ready=False)
    layout = port_figures(tmp_path / "layout.txt")
    code, out = run("port_comparison.py", "--pair", "slow", view, layout, "--out", tmp_path / "table.txt")
    assert code == 1, out
    assert "est_ready clock to output, late: no path in the view" in out


def test_ports_miss_on_unsafe_side(tmp_path):
    view = port_figures(tmp_path / "view.txt", setup=-181.0)
    layout = port_figures(tmp_path / "layout.txt")
    code, out = run("port_comparison.py", "--pair", "slow", view, layout, "--out", tmp_path / "table.txt")
    assert code == 1, out
    assert "slow smp_data[0] setup: view -181.0 ps, layout -180.0 ps, on the unsafe side" in out


def test_ports_rounding_on_unsafe_side(tmp_path):
    view = port_figures(tmp_path / "view.txt", setup=-180.4)
    layout = port_figures(tmp_path / "layout.txt")
    code, out = run("port_comparison.py", "--pair", "slow", view, layout, "--out", tmp_path / "table.txt")
    assert code == 0, out


def partition_figures(path, local_early=389.0):
    lines = ["# group direction clock port late early",
             "commits    in  clk      cmt_valid       -31.6    194.6",
             f"local      out clk      loc_data[0]     512.8  {local_early:8.1f}",
             "variances  out clk      var_valid       594.6    405.0",
             "test       in  clk      scan_in[0]          -        -",
             "test       out clk      scan_out[0]    1135.3    471.6"]
    return write(path, "\n".join(lines) + "\n")


def test_ports_partition_groups(tmp_path):
    view = partition_figures(tmp_path / "view.txt")
    layout = partition_figures(tmp_path / "layout.txt")
    code, out = run("port_comparison.py", "--level", "meq_cluster", "--pair", "slow", view, layout,
                    "--out", tmp_path / "table.txt")
    assert code == 0, out
    assert "The timing view of meq_cluster" in out and "Commits in" in out and "Scan out" in out
    assert "No path in either source: Reset and test in, 1 ports (scan_in[0])" in out


def test_ports_partition_late_early_output(tmp_path):
    view = partition_figures(tmp_path / "view.txt", local_early=390.0)
    layout = partition_figures(tmp_path / "layout.txt")
    code, out = run("port_comparison.py", "--level", "meq_cluster", "--pair", "fast", view, layout,
                    "--out", tmp_path / "table.txt")
    assert code == 1, out
    assert "fast loc_data[0] clock to output, early: view 390.0 ps, layout 389.0 ps, on the unsafe side" in out


def test_ports_listed_miss_stands_open(tmp_path):
    view = partition_figures(tmp_path / "view.txt", local_early=390.0)
    layout = partition_figures(tmp_path / "layout.txt")
    pending = write(tmp_path / "pending", "# key reason\nport_comparison_meq_cluster  scan outputs late\n")
    code, out = run("port_comparison.py", "--level", "meq_cluster", "--pair", "fast", view, layout,
                    "--pending", pending, "--out", tmp_path / "table.txt")
    assert code == 0, out
    assert "OPEN the misses above are listed in the pending file as port_comparison_meq_cluster" in out


def test_ports_listed_level_without_miss(tmp_path):
    view = partition_figures(tmp_path / "view.txt")
    layout = partition_figures(tmp_path / "layout.txt")
    pending = write(tmp_path / "pending", "port_comparison_meq_cluster  scan outputs late\n")
    code, out = run("port_comparison.py", "--level", "meq_cluster", "--pair", "fast", view, layout,
                    "--pending", pending, "--out", tmp_path / "table.txt")
    assert code == 1, out
    assert "stands in the pending file, but nothing fails under it" in out


def test_ports_miss_listed_for_other_level(tmp_path):
    view = partition_figures(tmp_path / "view.txt", local_early=390.0)
    layout = partition_figures(tmp_path / "layout.txt")
    pending = write(tmp_path / "pending", "port_comparison_meq_top  another level\n")
    code, out = run("port_comparison.py", "--level", "meq_cluster", "--pair", "fast", view, layout,
                    "--pending", pending, "--out", tmp_path / "table.txt")
    assert code == 1, out


def test_ports_unreadable_figures(tmp_path):
    view = write(tmp_path / "view.txt", "samples in clk smp_data[0] fast\n")
    layout = port_figures(tmp_path / "layout.txt")
    code, out = run("port_comparison.py", "--pair", "slow", view, layout, "--out", tmp_path / "table.txt")
    assert code == 2, out


def test_ports_missing_figures(tmp_path):
    layout = port_figures(tmp_path / "layout.txt")
    code, out = run("port_comparison.py", "--pair", "slow", tmp_path / "none.txt", layout, "--out", tmp_path / "t.txt")
    assert code == 2, out


# =============================================================================
# check_handoff_gds.py
# =============================================================================

def level_gds(tmp_path, drawn=True):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("meq_top")
    block = layout.create_cell("meq_cluster")
    if drawn:
        block.shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 1000, 1000))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans()))
    path = tmp_path / "meq_top.gds"
    layout.write(str(path))
    return path


def test_gds_block_drawn(tmp_path):
    code, out = run("check_handoff_gds.py", level_gds(tmp_path), "--block", "meq_cluster")
    assert code == 0, out


def test_gds_block_empty(tmp_path):
    code, out = run("check_handoff_gds.py", level_gds(tmp_path, drawn=False), "--block", "meq_cluster")
    assert code == 1, out
    assert "FAIL meq_top: meq_cluster placed 1 times, empty" in out


def test_gds_unreadable(tmp_path):
    code, out = run("check_handoff_gds.py", write(tmp_path / "meq_top.gds", "not a GDS\n"), "--block", "meq_cluster")
    assert code == 2, out


def test_ports_shown_pair_not_judged(tmp_path):
    view = port_figures(tmp_path / "view.txt")
    alone = port_figures(tmp_path / "alone.txt", late=590.0)
    layout = port_figures(tmp_path / "layout.txt")
    code, out = run("port_comparison.py", "--pair", "slow", view, layout, "--shown", "slow, view alone", alone, layout,
                    "--out", tmp_path / "table.txt")
    assert code == 0, out
    assert "Not judged: 1 port figures" in out and "view 590.0 ps, layout 650.0 ps" in out


# =============================================================================
# ECO netlist screen against the patched netlist
# =============================================================================

ECO_LEF = """MACRO AND2x2_ASAP7_75t_R
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2_ASAP7_75t_R
MACRO OR2x2_ASAP7_75t_R
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END OR2x2_ASAP7_75t_R
MACRO DFFHQNx1_ASAP7_75t_L
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END DFFHQNx1_ASAP7_75t_L
"""

ECO_LIBERTY = """library (cells) {
  cell (AND2x2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A * B)";
    }
  }
  cell (OR2x2_ASAP7_75t_R) {
    pin (A) {
      direction : input;
    }
    pin (B) {
      direction : input;
    }
    pin (Y) {
      direction : output;
      function : "(A + B)";
    }
  }
  cell (DFFHQNx1_ASAP7_75t_L) {
    pin (QN) {
      direction : output;
      function : "IQN";
    }
  }
}
"""


def eco_netlist(gate):
    return f"""module top(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire n;
  {gate} g0 (.A(a), .B(b), .Y(n));
  DFFHQNx1_ASAP7_75t_L \\r0$_DFF_P_  (.CLK(clk), .D(n), .QN(y));
endmodule
"""


def cone_check(tmp_path, gate):
    write(tmp_path / "cells.lef", ECO_LEF)
    write(tmp_path / "cells.lib", ECO_LIBERTY)
    write(tmp_path / "patched.v", eco_netlist("AND2x2_ASAP7_75t_R"))
    write(tmp_path / "eco.v", eco_netlist(gate))
    result = subprocess.run([sys.executable, str(ROOT / "eco" / "scripts" / "cone_check.py"),
                             str(tmp_path / "patched.v"), str(tmp_path / "eco.v"),
                             "--lef", str(tmp_path / "cells.lef"), "--liberty", str(tmp_path / "cells.lib")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_cone_check_equal(tmp_path):
    code, out = cone_check(tmp_path, "AND2x2_ASAP7_75t_R")
    assert code == 0, out
    assert "2 register inputs and outputs compared, 0 differ" in out


def test_cone_check_gate_without_function(tmp_path):
    code, out = cone_check(tmp_path, "AND2x2_ASAP7_75t_R")
    write(tmp_path / "cells.lib", ECO_LIBERTY.replace('function : "(A + B)";', ""))
    write(tmp_path / "eco.v", eco_netlist("OR2x2_ASAP7_75t_R"))
    result = subprocess.run([sys.executable, str(ROOT / "eco" / "scripts" / "cone_check.py"),
                             str(tmp_path / "patched.v"), str(tmp_path / "eco.v"),
                             "--lef", str(tmp_path / "cells.lef"), "--liberty", str(tmp_path / "cells.lib")],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "OR2x2_ASAP7_75t_R of g0 has no function" in result.stdout + result.stderr


def test_cone_check_differs(tmp_path):
    code, out = cone_check(tmp_path, "OR2x2_ASAP7_75t_R")
    assert code == 1, out
    assert "register r0$_DFF_P_: data input differs" in out
