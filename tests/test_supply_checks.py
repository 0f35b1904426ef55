# Supply tap checks

import csv
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path
from typing import NamedTuple

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[1]
TAP_CHECK = ROOT / "scripts" / "check_supply_taps.py"
TAP_CURRENTS = ROOT / "scripts" / "tap_currents.py"

CELL = "dmu_top"
DIE_WIDTH = 600.0
DIE_HEIGHT = 200.0
TAP_WIDTH = 24.0
PIN_HEIGHT = 10.0
GAP = 5.0

# GDS layer numbers of the kit
GDS_LAYERS = {"TopMetal1": 126, "TopMetal2": 134}
DRAWING, PIN, TEXT = 0, 2, 25
BOUNDARY = (189, 4)

# Column tops, and the margin strip and bus of each rail (y, um)
COLUMN_TOP = {"VSS": 42.74, "VDD": 62.74}
RAIL_SHAPES = {"VSS": [(6.0, 9.75), (27.74, 42.74)], "VDD": [(14.0, 17.75), (47.74, 62.74)]}


class Tap(NamedTuple):
    rail: str
    x: float
    bottom: float = 0.0
    layer: str = "TopMetal2"


class Pin(NamedTuple):
    name: str
    layer: str
    box: tuple


GOOD_TAPS = [Tap("VSS", 60.0), Tap("VDD", 180.0), Tap("VSS", 300.0), Tap("VDD", 420.0)]


def tap_pin(tap):
    return Pin(tap.rail, tap.layer, (tap.x, tap.bottom, tap.x + TAP_WIDTH, tap.bottom + PIN_HEIGHT))


def replace(taps, index, **fields):
    taps = list(taps)
    taps[index] = taps[index]._replace(**fields)
    return taps


# LEF abstract

def write_lef(path, taps, extra_pins=(), supplies=True):
    pins = {}
    if supplies:
        for pin in [tap_pin(tap) for tap in taps] + list(extra_pins):
            pins.setdefault(pin.name, []).append(pin)
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS",
             "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             f"MACRO {CELL}", f"  FOREIGN {CELL} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {DIE_WIDTH} BY {DIE_HEIGHT} ;",
             "  PIN clk", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", "      LAYER Metal5 ;",
             f"        RECT  300 {DIE_HEIGHT - 0.72} 300.2 {DIE_HEIGHT} ;", "    END", "  END clk"]
    for name, shapes in pins.items():
        use = "GROUND" if name == "VSS" else "POWER"
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;", f"    USE {use} ;"]
        for pin in shapes:
            lines += ["    PORT", f"      LAYER {pin.layer} ;",
                      "        RECT  {:g} {:g} {:g} {:g} ;".format(*pin.box), "    END"]
        lines.append(f"  END {name}")
    lines += ["  OBS", "    LAYER Metal1 ;", f"      RECT  0 0 {DIE_WIDTH} {DIE_HEIGHT} ;", "  END",
              f"END {CELL}", "", "END LIBRARY", ""]
    path.write_text("\n".join(lines))


# GDS

def draw_gds(path, taps, extra_pins=(), gapless=(), pins=True, signal_pin=False):
    """Draw the supply columns, strips and buses on TopMetal2, with the
    strips and buses cut around the other rail's columns, except at the
    columns whose x is listed in gapless."""
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(CELL)

    def layer(name, purpose):
        return layout.layer(GDS_LAYERS[name], purpose)

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1).to_itype(layout.dbu)

    cell.shapes(layout.layer(*BOUNDARY)).insert(box(0, 0, DIE_WIDTH, DIE_HEIGHT))

    # Draw each rail's strip and bus with gaps around the other rail's columns
    for rail, spans in RAIL_SHAPES.items():
        for y0, y1 in spans:
            region = db.Region(box(0, y0, DIE_WIDTH, y1))
            for tap in taps:
                crosses = tap.bottom < y1 and COLUMN_TOP[tap.rail] > y0
                if tap.rail != rail and tap.layer == "TopMetal2" and crosses and tap.x not in gapless:
                    region -= db.Region(box(tap.x - GAP, y0, tap.x + TAP_WIDTH + GAP, y1))
            cell.shapes(layer("TopMetal2", DRAWING)).insert(region)

    # Draw the columns, then the pin and label of each tap
    for tap in taps:
        cell.shapes(layer(tap.layer, DRAWING)).insert(box(tap.x, tap.bottom, tap.x + TAP_WIDTH, COLUMN_TOP[tap.rail]))
    for pin in ([tap_pin(tap) for tap in taps] + list(extra_pins)) if pins else []:
        cell.shapes(layer(pin.layer, DRAWING)).insert(box(*pin.box))
        cell.shapes(layer(pin.layer, PIN)).insert(box(*pin.box))
        centre = db.DBox(*pin.box).center()
        cell.shapes(layer(pin.layer, TEXT)).insert(db.DText(pin.name, db.DTrans(centre.x, centre.y)))

    # Place a signal pin on TopMetal2 at the north edge
    if signal_pin:
        pin_box = (290, DIE_HEIGHT - 10, 310, DIE_HEIGHT)
        cell.shapes(layer("TopMetal2", DRAWING)).insert(box(*pin_box))
        cell.shapes(layer("TopMetal2", PIN)).insert(box(*pin_box))
        cell.shapes(layer("TopMetal2", TEXT)).insert(db.DText("clk", db.DTrans(300, DIE_HEIGHT - 5)))

    layout.write(str(path))


# Supply tap check cases: (LEF, GDS, extra options, exit code, lines expected)

RAISED = replace(GOOD_TAPS, 1, bottom=12.0)
ON_TOPMETAL1 = replace(GOOD_TAPS, 3, layer="TopMetal1")
VSS_UNDER_RAISED = Pin("VSS", "TopMetal2", (186.0, 0.0, 198.0, 6.0))
TOPMETAL1_PIN = Pin("VDD", "TopMetal1", (500.0, 0.0, 506.0, 10.0))
# Pins on the buses, VDD north of VSS at the same places, as release 1.0 had them
ON_BUSES = [Tap("VSS", 60.0, 27.74), Tap("VDD", 60.0, 47.74), Tap("VSS", 300.0, 27.74), Tap("VDD", 300.0, 47.74)]

TAP_CASES = {
    "good": (dict(taps=GOOD_TAPS), dict(taps=GOOD_TAPS), [], 0,
             ["PASS supply-taps: 4 taps"]),
    "pin_off_edge": (dict(taps=RAISED), dict(taps=RAISED), [], 1,
                     ["LEF: VDD pin at x 180.00 to 204.00 um stops 12.00 um short",
                      "GDS: VDD pin at x 180.00 to 204.00 um stops 12.00 um short"]),
    "lef_pin_on_topmetal1": (dict(taps=ON_TOPMETAL1), dict(taps=ON_TOPMETAL1), [], 1,
                             ["LEF: VDD pin shape", "is on TopMetal1, not the top layer"]),
    "gds_pin_on_topmetal1": (dict(taps=GOOD_TAPS), dict(taps=GOOD_TAPS, extra_pins=[TOPMETAL1_PIN]), [], 1,
                             []),
    "tap_missing": (dict(taps=GOOD_TAPS[1:]), dict(taps=GOOD_TAPS[1:]), [], 1,
                    ["LEF: VSS has 1 taps on the top layer, expected 2",
                     "GDS: VSS has 1 taps on the top layer, expected 2"]),
    "tap_count_short": (dict(taps=GOOD_TAPS), dict(taps=GOOD_TAPS), ["--taps-per-rail", "3"], 1,
                        ["LEF: VDD has 2 taps on the top layer, expected 3"]),
    "same_rail_side_by_side": (dict(taps=replace(replace(GOOD_TAPS, 1, rail="VSS"), 2, rail="VDD")),
                               dict(taps=replace(replace(GOOD_TAPS, 1, rail="VSS"), 2, rail="VDD")), [], 1,
                               ["LEF: two VSS taps follow each other", "GDS: two VSS taps follow each other",
                                "LEF: two VDD taps follow each other"]),
    "taps_overlap": (dict(taps=replace(GOOD_TAPS, 1, x=80.0)), dict(taps=replace(GOOD_TAPS, 1, x=80.0)), [], 1,
                     ["LEF: VSS tap at x 60.00 and VDD tap at x 80.00 um overlap",
                      "GDS: VSS tap at x 60.00 and VDD tap at x 80.00 um overlap"]),
    "taps_overlap_over_label": (dict(taps=replace(GOOD_TAPS, 1, x=70.0)), dict(taps=replace(GOOD_TAPS, 1, x=70.0)),
                                [], 1, ["LEF: VSS tap at x 60.00 and VDD tap at x 70.00 um overlap"]),
    "lef_pin_between_tap_and_edge": (dict(taps=RAISED, extra_pins=[VSS_UNDER_RAISED]),
                                     dict(taps=RAISED, extra_pins=[VSS_UNDER_RAISED]), [], 1,
                                     ["lies between the VDD tap at x 180.00 um and the edge"]),
    "gds_strip_between_tap_and_edge": (dict(taps=RAISED), dict(taps=RAISED), [], 1,
                                       ["GDS: top-layer metal not joined to the VDD tap at x 180.00 um lies "
                                        "between it and the edge"]),
    "gds_strip_without_gap": (dict(taps=GOOD_TAPS), dict(taps=GOOD_TAPS, gapless=[180.0]), [], 1,
                              ["GDS: the metal of the VDD tap at x 180.00 um carries the label VSS"]),
    "pins_on_buses": (dict(taps=ON_BUSES), dict(taps=ON_BUSES), [], 1,
                      ["LEF: VDD pin at x 60.00 to 84.00 um stops 47.74 um short of the south edge",
                       "LEF: VSS pin shape (60,27.74;84,37.74) lies between the VDD tap at x 60.00 um and the edge",
                       "GDS: VSS tap at x 60.00 and VDD tap at x 60.00 um overlap along the edge",
                       "GDS: top-layer metal not joined to the VDD tap at x 60.00 um lies between it and the edge"]),
    "lef_gds_disagree": (dict(taps=GOOD_TAPS), dict(taps=replace(GOOD_TAPS, 3, x=424.0)), [], 1,
                         ["LEF and GDS disagree on the taps"]),
    "lef_missing": (None, dict(taps=GOOD_TAPS), [], 2, ["cannot run"]),
    "gds_missing": (dict(taps=GOOD_TAPS), None, [], 2, ["cannot run"]),
    "wrong_cell": (dict(taps=GOOD_TAPS), dict(taps=GOOD_TAPS), ["--cell", "dmu_stripe"], 2, ["cannot run"]),
    "lef_no_supply_pin": (dict(taps=GOOD_TAPS, supplies=False), dict(taps=GOOD_TAPS), [], 2, ["cannot run"]),
    "gds_no_pin_layer": (dict(taps=GOOD_TAPS), dict(taps=GOOD_TAPS, pins=False), [], 2, ["cannot run"]),
    "gds_signal_pin_only": (dict(taps=GOOD_TAPS), dict(taps=GOOD_TAPS, pins=False, signal_pin=True), [], 2,
                            ["cannot run"]),
}


@pytest.fixture(scope="module")
def tap_check_runs(tmp_path_factory):
    """Write every case, then run the check on all of them at once."""
    commands = {}
    for name, (lef, gds, options, _, _) in TAP_CASES.items():
        folder = tmp_path_factory.mktemp(name)
        lef_path, gds_path = folder / "top.lef", folder / "top.gds"
        if lef is not None:
            write_lef(lef_path, **lef)
        if gds is not None:
            draw_gds(gds_path, **gds)
        commands[name] = [sys.executable, str(TAP_CHECK), "--lef", str(lef_path), "--gds", str(gds_path),
                          "--cell", CELL, "--taps-per-rail", "2"] + options

    # Run the cases side by side, because each run spends about 0.4 s importing klayout
    def run(name):
        return name, subprocess.run(commands[name], capture_output=True, text=True, timeout=60)

    with ThreadPoolExecutor(max_workers=8) as pool:
        return dict(pool.map(run, commands))


@pytest.mark.parametrize("case", TAP_CASES)
def test_supply_taps(case, tap_check_runs):
    *_, code, expected = TAP_CASES[case]
    result = tap_check_runs[case]
    output = result.stdout + result.stderr
    print(output)
    assert result.returncode == code, f"exit {result.returncode}, expected {code}:\n{output}"
    assert "Traceback" not in output
    for line in expected:
        assert line in result.stdout, f"missing '{line}':\n{output}"


# Tap current report

TECH_LEF = """\
LAYER TopMetal1
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  WIDTH 1.64 ;
  DCCURRENTDENSITY AVERAGE 15 ;
END TopMetal1

LAYER TopVia2
  TYPE CUT ;
  WIDTH 0.9 ;
  DCCURRENTDENSITY AVERAGE 10 ;
END TopVia2

LAYER TopMetal2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  WIDTH 2 ;
  DCCURRENTDENSITY AVERAGE 16 ;
END TopMetal2
"""

VIA_3X3 = "via6_7_6000_6000_3_3_1960_1960"
VIA_1X1 = "via6_7_2700_3750_1_1_1960_1960"

# TopVia2 arrays (net, via, centre x and y in um)
ARRAYS = [("VDD", VIA_3X3, 150.0, 55.24), ("VDD", VIA_1X1, 480.0, 55.24), ("VSS", VIA_3X3, 120.0, 35.24)]

# Workload current of each tap (mA) and of each array in ARRAYS (mA). At
# 1.25 times, the VDD tap at x 180 takes 15.63 of 16 mA/um and the 3 x 3
# VDD array 9.72 of 10 mA a cut.
TAP_CURRENT = {60.0: 200.0, 180.0: 300.0, 300.0: 150.0, 420.0: 250.0}
ARRAY_CURRENT = [70.0, 5.0, 40.0]


def write_def(path, taps, supplies=True):
    units = 1000

    def dbu(value):
        return round(value * units)

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {CELL} ;",
             f"UNITS DISTANCE MICRONS {units} ;", f"DIEAREA ( 0 0 ) ( {dbu(DIE_WIDTH)} {dbu(DIE_HEIGHT)} ) ;",
             "VIAS 2 ;",
             f"    - {VIA_3X3} + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  "
             "+ CUTSPACING 1060 1060  + ENCLOSURE 590 590 500 590  + ROWCOL 3 3  ;",
             f"    - {VIA_1X1} + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  "
             "+ CUTSPACING 1060 1060  + ENCLOSURE 900 500 500 1425  ;",
             "END VIAS"]

    # Write the pins, each tap as one port of its net
    nets = ["VDD", "VSS"] if supplies else []
    lines += [f"PINS {1 + len(nets)} ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT", "        + LAYER Metal5 ( -100 -360 ) ( 100 360 )",
              f"        + PLACED ( 300000 {dbu(DIE_HEIGHT) - 360} ) S"]
    for net in nets:
        use = "GROUND" if net == "VSS" else "POWER"
        lines.append(f"    - {net} + NET {net} + DIRECTION INOUT + USE {use}")
        for tap in taps:
            if tap.rail == net:
                width, height = dbu(TAP_WIDTH / 2), dbu(PIN_HEIGHT / 2)
                lines += ["      + PORT",
                          f"        + LAYER {tap.layer} ( -{width} -{height} ) ( {width} {height} )",
                          f"        + FIXED ( {dbu(tap.x + TAP_WIDTH / 2)} {dbu(tap.bottom + PIN_HEIGHT / 2)} ) N"]
    lines.append("END PINS")

    # Write each rail's bus and its TopVia2 arrays
    lines.append("SPECIALNETS 2 ;")
    for net in ["VDD", "VSS"]:
        y0, y1 = RAIL_SHAPES[net][1]
        middle, end = dbu((y0 + y1) / 2), dbu(DIE_WIDTH)
        lines += [f"    - {net} ( PIN {net} ) ( * {net} ) + USE {'GROUND' if net == 'VSS' else 'POWER'}",
                  f"      + ROUTED TopMetal2 {dbu(y1 - y0)} + SHAPE STRIPE ( 0 {middle} ) ( {end} {middle} )"]
        for array_net, via, x, y in ARRAYS:
            if array_net == net:
                lines.append(f"      NEW TopMetal1 0 + SHAPE STRIPE ( {dbu(x)} {dbu(y)} ) {via}")
        lines[-1] += " ;"
    lines += ["END SPECIALNETS", "END DESIGN", ""]
    path.write_text("\n".join(lines))


def write_currents(folder, taps, tap_current, array_current):
    """Write one current report a net, in amperes. A tap's current leaves
    its pin through three TopMetal2 resistors across the pin's north edge,
    and each array's current goes through two TopVia2 resistors. One more
    resistor lies inside each pin and must not count."""
    header = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
    for net in ["VDD", "VSS"]:
        rows = [["Metal1", 5.01, 99.64, "Metal1", 5.27, 99.64, 9.234e-13],
                ["TopMetal2", 100.0, 35.24, "TopMetal2", 104.0, 35.24, 2.5e-3]]
        for tap in taps:
            if tap.rail != net:
                continue
            top = tap.bottom + PIN_HEIGHT
            share = tap_current.get(tap.x, 0.0) / 3 * 1e-3
            rows.append(["TopMetal2", tap.x + 12, tap.bottom, "TopMetal2", tap.x + 12, top, 0.9e-3])
            if share:
                for offset in (4, 12, 20):
                    rows.append(["TopMetal2", tap.x + offset, top, "TopMetal2", tap.x + offset, top + 4, -share])
        for (array_net, _, x, y), current in zip(ARRAYS, array_current):
            if array_net == net:
                half = current / 2 * 1e-3
                rows.append(["TopMetal1", x - 1, y - 1, "TopMetal2", x - 1, y + 3, half])
                rows.append(["TopMetal2", x + 1, y + 3, "TopMetal1", x + 1, y + 1, -half])
        with open(folder / f"{net}.current.csv", "w", newline="") as file:
            writer = csv.writer(file)
            writer.writerow(header)
            for layer0, x0, y0, layer1, x1, y1, current in rows:
                writer.writerow([layer0, f"{x0:.4f}", f"{y0:.4f}", layer1, f"{x1:.4f}", f"{y1:.4f}", f"{current:.6e}"])


def run_tap_currents(folder, taps=GOOD_TAPS, tap_current=TAP_CURRENT, array_current=ARRAY_CURRENT,
                     supplies=True, skip=(), options=(), extra_rows=()):
    """Write the inputs into folder, leave out the files named in skip, and
    run the report at 1.25 times."""
    ir_folder = folder / "ir"
    ir_folder.mkdir()
    write_currents(ir_folder, taps, tap_current, array_current)
    for row in extra_rows:
        with open(ir_folder / "VDD.current.csv", "a") as file:
            file.write(row + "\n")
    write_def(folder / "final.def", taps, supplies)
    (folder / "tech.lef").write_text(TECH_LEF)
    for name in skip:
        (folder / name).unlink()
    command = [sys.executable, str(TAP_CURRENTS), "--ir-dir", str(ir_folder), "--def", str(folder / "final.def"),
               "--tech-lef", str(folder / "tech.lef"), "--scale", "1.25", "--taps-per-rail", "2",
               "--out", str(folder / "taps.csv")] + list(options)
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout + result.stderr)
    return result


def test_tap_currents_pass(tmp_path):
    result = run_tap_currents(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PASS tap-currents: 4 taps" in result.stdout
    assert "worst TopVia2 array: VDD at (147.00, 52.24), 9 cuts, 87.50 mA at x1.25, 9.722 mA a cut" in result.stdout

    # Check each tap's current in the table against the currents written
    with open(tmp_path / "taps.csv") as file:
        table = {float(row["x0_um"]): row for row in csv.DictReader(file)}
    assert sorted(table) == sorted(TAP_CURRENT)
    for x, current in TAP_CURRENT.items():
        assert float(table[x]["workload_ma"]) == pytest.approx(current, abs=1e-3)
        assert float(table[x]["ma_per_um"]) == pytest.approx(current * 1.25 / TAP_WIDTH, abs=1e-4)


def test_tap_currents_tap_over_limit(tmp_path):
    # 310 mA is 12.9 mA/um at the workload and 16.15 mA/um at 1.25 times
    result = run_tap_currents(tmp_path, tap_current={**TAP_CURRENT, 180.0: 310.0})
    assert result.returncode == 1, result.stdout + result.stderr
    assert "VDD tap at x 180.00 um: 16.15 mA/um over 16.0" in result.stdout
    assert "FAIL tap-currents: 1 faults" in result.stdout


def test_tap_currents_cut_over_limit(tmp_path):
    # 75 mA over 9 cuts is 8.33 mA a cut at the workload and 10.42 at 1.25 times
    result = run_tap_currents(tmp_path, array_current=[75.0, 5.0, 40.0])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "TopVia2 array of VDD at (147.00, 52.24): 10.417 mA a cut" in result.stdout
    assert "FAIL tap-currents: 1 faults" in result.stdout


def test_tap_currents_tap_without_current(tmp_path):
    result = run_tap_currents(tmp_path, tap_current={**TAP_CURRENT, 300.0: 0.0})
    assert result.returncode == 1, result.stdout + result.stderr
    assert "VSS tap at x 300.00 um carries no current in VSS.current.csv" in result.stdout


# Expect exit 2 where the report cannot be made, as the supply tap check gives

@pytest.mark.parametrize("missing", ["ir/VSS.current.csv", "final.def", "tech.lef"])
def test_tap_currents_missing_file(tmp_path, missing):
    result = run_tap_currents(tmp_path, skip=[missing])
    output = result.stdout + result.stderr
    assert result.returncode == 2, f"exit {result.returncode}, expected 2:\n{output}"
    assert "Traceback" not in output
    assert Path(missing).name in output


def test_tap_currents_no_supply_pin(tmp_path):
    result = run_tap_currents(tmp_path, supplies=False)
    output = result.stdout + result.stderr
    assert result.returncode == 2, f"exit {result.returncode}, expected 2:\n{output}"
    assert "Traceback" not in output
    assert "no supply pin" in output


def test_tap_currents_tap_count(tmp_path):
    result = run_tap_currents(tmp_path, options=["--taps-per-rail", "3"])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "VDD has 2 taps on TopMetal2, expected 3" in result.stdout


def test_tap_currents_via_current_outside_arrays(tmp_path):
    # A TopVia2 resistor far from every array of the DEF
    result = run_tap_currents(tmp_path, extra_rows=["TopMetal1,500.0,150.0,TopMetal2,500.0,152.0,2.0e-1"])
    assert result.returncode == 1, result.stdout + result.stderr
    assert "200.000 mA of VDD passes between TopMetal1 and TopMetal2 outside every TopVia2 array" in result.stdout


def test_tap_currents_unreadable_row(tmp_path):
    result = run_tap_currents(tmp_path, extra_rows=["TopMetal2,1.0,2.0"])
    output = result.stdout + result.stderr
    assert result.returncode == 2, f"exit {result.returncode}, expected 2:\n{output}"
    assert "Traceback" not in output
