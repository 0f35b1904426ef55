# Fill checks

import sys
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts"))
import fill_gds  # noqa: E402

INSIDE = db.Region(db.Box(0, 0, 100000, 50000))
BLOCK = db.Region(db.Box(60000, 0, 100000, 50000))
CELLS = db.Region(db.Box(0, 0, 20000, 3780))


def squares(*corners, size=1000):
    return db.Region([db.Box(x, y, x + size, y + size) for x, y in corners])


def test_clean_fill_passes():
    assert fill_gds.fill_faults("Metal2", squares((30000, 10000), (40000, 20000)), INSIDE, BLOCK, CELLS) == []
    assert fill_gds.fill_faults("Activ", squares((30000, 10000)), INSIDE, BLOCK, CELLS) == []


def test_missing_fill_fails():
    assert fill_gds.fill_faults("Metal3", db.Region(), INSIDE, BLOCK, CELLS) == ["Metal3: no fill"]


def test_fill_outside_fails():
    faults = fill_gds.fill_faults("Metal2", squares((99500, 10000)), INSIDE, BLOCK, CELLS)
    assert "Metal2: fill outside the area to fill" in faults


def test_fill_over_block_fails():
    faults = fill_gds.fill_faults("TopMetal2", squares((70000, 10000), size=5000), INSIDE, BLOCK, CELLS)
    assert faults == ["TopMetal2: fill over a block"]


def test_front_end_fill_over_cell_fails():
    assert fill_gds.fill_faults("Activ", squares((1000, 1000)), INSIDE, BLOCK, CELLS) == ["Activ: fill over a cell"]
    assert fill_gds.fill_faults("Metal1", squares((1000, 1000)), INSIDE, BLOCK, CELLS) == []


def test_outline_leaves_out_the_notch(tmp_path):
    def_file = tmp_path / "l.def"
    def_file.write_text(
        "UNITS DISTANCE MICRONS 2000 ;\nDIEAREA ( 0 0 ) ( 200000 100000 ) ;\n"
        "BLOCKAGES 8 ;\n"
        + "".join(f"    - LAYER {layer} RECT ( 150000 80000 ) ( 200000 100000 ) ;\n"
                  for layer in sorted(fill_gds.ROUTING_LAYERS))
        + "    - PLACEMENT + SOFT RECT ( 0 0 ) ( 200000 10000 ) ;\nEND BLOCKAGES\n")
    outline, notches = fill_gds.read_outline(str(def_file))
    assert notches == [(75000, 40000, 100000, 50000)]
    assert outline.area() == 100000 * 50000 - 25000 * 10000


SETUP = """set partition_halo 5.0
set topmetal2_width 6.0
set topmetal2_pitch 60.0
set bus_width 15.0
set bus_spacing 5.0
set tap_rails {VDD VSS}
"""


def test_top_tracks_follow_the_power_plan(tmp_path):
    setup = tmp_path / "setup.tcl"
    setup.write_text(SETUP)
    tracks, bands = fill_gds.top_tracks(str(setup), db.Region(db.Box(0, 0, 300000, 200000)))
    assert bands[:3] == [(-1.0, 32.5), (67.0, 73.0), (97.0, 103.0)]
    assert bands[-1] == (187.0, 193.0)
    assert (tracks & db.Region(db.Box(0, 79000, 300000, 91000))).is_empty()


def top_with_block(fill_box):
    layout = db.Layout()
    layout.dbu = 0.001
    block = layout.create_cell("block")
    block.shapes(layout.layer(134, 22)).insert(fill_box)
    top = layout.create_cell("top")
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Vector(20000, 30000))))
    top.shapes(layout.layer(134, 0)).insert(db.Box(0, 100000, 200000, 106000))
    return layout


def test_block_fill_clear_of_the_top_passes():
    layout = top_with_block(db.Box(10000, 79000, 20000, 89000))
    assert fill_gds.block_fill_faults(layout, {"block"}, "TopMetal2", 3.0) == []


def test_block_fill_near_the_top_fails():
    layout = top_with_block(db.Box(10000, 77500, 20000, 87500))
    faults = fill_gds.block_fill_faults(layout, {"block"}, "TopMetal2", 3.0)
    assert faults == ["TopMetal2: 1 shapes of the blocks' fill within 3 um of the level's own TopMetal2"]


def fill_between_wires(pitch):
    scratch = db.Layout()
    scratch.dbu = 0.001
    top = scratch.create_cell("top")
    for x in range(0, 100000, pitch):
        top.shapes(scratch.layer(10, 0)).insert(db.Box(x, 0, x + 200, 60000))
    inside = db.Region(db.Box(0, 0, 100000, 60000))
    drawn = db.Region(top.begin_shapes_rec(scratch.layer(10, 0)))
    fill, density = fill_gds.own_fill(scratch, "Metal2", inside, inside.area(), drawn.area())
    return fill, density, drawn, inside


def test_own_fill_keeps_the_rules():
    fill, density, drawn, inside = fill_between_wires(9000)
    assert density >= fill_gds.MINIMUM_DENSITY["Metal2"]
    assert (fill & drawn.sized(420 - 1)).is_empty()
    assert fill.merged().with_bbox_max(5001, None).is_empty()
    assert fill.merged().width_check(1000).is_empty()
    assert (fill - inside).is_empty()


def test_own_fill_reaches_between_close_wires():
    fill, density, drawn, _ = fill_between_wires(2300)
    assert density >= fill_gds.MINIMUM_DENSITY["Metal2"]
    assert (fill & drawn.sized(420 - 1)).is_empty()


def test_own_fill_keeps_its_spacing_across_polygons_of_the_room():
    scratch = db.Layout()
    scratch.dbu = 0.001
    scratch.create_cell("top")
    inside = db.Region([db.Box(0, 0, 5000, 5000), db.Box(5200, 0, 10200, 5000), db.Box(20000, 0, 25000, 5000)])
    fill, _ = fill_gds.own_fill(scratch, "Metal2", inside, inside.area() * 4, 0)
    assert fill.space_check(420).is_empty()
    assert fill.count() >= 1


def crowded_and_empty(tile_target):
    """A 400 x 100 um level whose west half holds wires at 25% and whose east half is empty."""
    scratch = db.Layout()
    scratch.dbu = 0.001
    top = scratch.create_cell("top")
    for x in range(0, 200000, 4000):
        top.shapes(scratch.layer(10, 0)).insert(db.Box(x, 0, x + 1000, 100000))
    inside = db.Region(db.Box(0, 0, 400000, 100000))
    drawn = db.Region(top.begin_shapes_rec(scratch.layer(10, 0)))
    fill, density = fill_gds.own_fill(scratch, "Metal2", inside, inside.area(), drawn.area(), tile_target)
    west = db.Region(db.Box(0, 0, 200000, 100000))
    west_density = ((fill & west).area() + drawn.area()) / west.area()
    return fill, density, west_density, drawn


def test_global_fill_leaves_a_crowded_half_under_the_level():
    fill, density, west_density, _ = crowded_and_empty(None)
    assert density >= fill_gds.MINIMUM_DENSITY["Metal2"]
    assert west_density < density - 0.05


def test_tile_fill_evens_the_density():
    fill, density, west_density, drawn = crowded_and_empty(0.40)
    assert west_density >= 0.39
    assert density >= 0.39
    assert (fill & drawn.sized(420 - 1)).is_empty()
    assert fill.space_check(420).is_empty()
    assert fill.merged().with_bbox_max(5001, None).is_empty()
