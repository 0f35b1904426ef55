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
