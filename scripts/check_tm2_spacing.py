#!/usr/bin/env python3
# ============================================================================
# check_tm2_spacing.py  Wide TopMetal2 line spacing (TM2.bR)
# ============================================================================

import argparse
import os
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

TOPMETAL2 = (134, 0)
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
MACROS = ("RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist")


def fail(message):
    print(f"check_tm2_spacing: FAIL {message}")
    sys.exit(1)


# ============================================================================
# Layout input
# ============================================================================

def load(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    if path.endswith(".def") or path.endswith(".def.gz"):
        platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/ihp-sg13g2")
        sram_kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram")
        lefs = [os.path.join(platform, "lef", name + ".lef") for name in ("sg13g2_tech", "sg13g2_stdcell")]
        lefs += [os.path.join(sram_kit, "lef", name + ".lef") for name in MACROS]
        for lef in lefs:
            if not os.path.isfile(lef):
                fail(f"missing {lef}")
        config = options.lefdef_config
        config.map_file = os.path.join(platform, "sg13g2.map")
        config.lef_files = lefs
        config.read_lef_with_def = False
        options.lefdef_config = config
    try:
        layout.read(path, options)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


# ============================================================================
# Rule
# ============================================================================

def violations(layout, top):
    index = layout.find_layer(*TOPMETAL2)
    if index is None:
        fail(f"no TopMetal2 layer {TOPMETAL2[0]}/{TOPMETAL2[1]}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        fail("TopMetal2 is empty")

    um = 1.0 / layout.dbu
    half = int(round(WIDE_UM / 2 * um))
    space = int(round(SPACE_UM * um))

    # Opening by half the width keeps only the parts wider than 5 um. The run
    # must exceed 50 um, so the projection floor sits one grid step above it.
    wide = metal.sized(-half).sized(half) & metal
    narrow = metal - wide
    run = int(round(RUN_UM * um)) + 1

    # Wide against wide, then narrow against wide. Each is checked on its own
    # because a two-layer check skips shapes present on both layers.
    def pairs(distance):
        found = wide.space_check(distance, False, db.Region.Projection, None, run, None)
        found += narrow.separation_check(wide, distance, False, db.Region.Projection, None, run, None)
        return found

    found = pairs(space)
    closest = min((pair.distance() / um for pair in pairs(int(round(50.0 * um))).each()), default=None)
    return metal, wide, found, closest


def main():
    parser = argparse.ArgumentParser(
        usage="check_tm2_spacing.py LAYOUT.gds|LAYOUT.def [--limit N] | --make-test OUT.gds")
    parser.add_argument("layout", nargs="?")
    parser.add_argument("--limit", type=int, default=50, help="violations printed")
    parser.add_argument("--make-test", metavar="OUT")
    options = parser.parse_args()

    if options.make_test:
        make_test(options.make_test)
        return
    if not options.layout:
        parser.print_usage()
        sys.exit(2)

    layout, top = load(options.layout)
    metal, wide, found, closest = violations(layout, top)
    print(f"check_tm2_spacing: {options.layout} top {top.name}, "
          f"{metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE_UM} um")
    if closest is not None:
        print(f"check_tm2_spacing: closest wide lines with a run over {RUN_UM} um are {closest:.2f} um apart")

    pairs = sorted(found.each(), key=lambda pair: (pair.first.p1.y, pair.first.p1.x))
    for pair in pairs[:options.limit]:
        first, second = pair.first, pair.second
        box = pair.bbox()
        print("  TM2.bR {:.2f} um apart over {:.2f} um, ({:.2f} {:.2f}) to ({:.2f} {:.2f})".format(
            pair.distance() * layout.dbu,
            min(first.length(), second.length()) * layout.dbu,
            box.left * layout.dbu, box.bottom * layout.dbu,
            box.right * layout.dbu, box.top * layout.dbu))
    if len(pairs) > options.limit:
        print(f"  and {len(pairs) - options.limit} more")

    if pairs:
        fail(f"{len(pairs)} TM2.bR violations, lines over {WIDE_UM} um wide closer than {SPACE_UM} um "
             f"for more than {RUN_UM} um")
    print(f"check_tm2_spacing: PASS no TM2.bR violation")


# ============================================================================
# Test layout
# ============================================================================

def make_test(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_close_lines")
    shapes = top.shapes(layout.layer(*TOPMETAL2))

    def line(x0, y0, x1, y1):
        shapes.insert(db.DBox(x0, y0, x1, y1))

    # Failing pair: 10 um lines, 4 um apart, 200 um side by side
    line(0, 0, 200, 10)
    line(0, 14, 200, 24)

    # Failing pair: a 3 um line 4 um from a 10 um line over 100 um
    line(0, 200, 100, 210)
    line(0, 214, 100, 217)

    # Legal pairs: exactly 5 um apart, a 40 um run, and 4 um lines
    line(0, 100, 200, 110)
    line(0, 115, 200, 125)
    line(300, 0, 340, 10)
    line(300, 14, 340, 24)
    line(300, 100, 500, 104)
    line(300, 107, 500, 111)

    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    layout.write(path)
    print(f"check_tm2_spacing: wrote {path} with two TM2.bR violations")


if __name__ == "__main__":
    main()
