"""The routing-layer check of scripts/route_layers.py on small hand-written layouts."""

import pathlib
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parents[1]

LEF = """\
VERSION 5.8 ;
PROPERTYDEFINITIONS
  LAYER LEF58_TYPE STRING ;
END PROPERTYDEFINITIONS
LAYER Metal1
  TYPE ROUTING ;
END Metal1
LAYER Via1
  TYPE CUT ;
END Via1
LAYER Metal2
  TYPE ROUTING ;
END Metal2
LAYER TopVia1
  TYPE CUT ;
END TopVia1
LAYER TopMetal1
  TYPE ROUTING ;
END TopMetal1
Via Via1_XY DEFAULT
  LAYER Metal1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Via1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
  LAYER Metal2 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END Via1_XY
VIA TopVia1_X DEFAULT
  LAYER Metal2 ;
    RECT -0.5 -0.5 0.5 0.5 ;
  LAYER TopVia1 ;
    RECT -0.2 -0.2 0.2 0.2 ;
  LAYER TopMetal1 ;
    RECT -0.5 -0.5 0.5 0.5 ;
END TopVia1_X
MACRO bondpad_70x70
  CLASS COVER BUMP ;
  SIZE 70 BY 70 ;
END bondpad_70x70
END LIBRARY
"""

GOOD_NET = """\
    - data ( u_a Y ) ( u_b A )
      + ROUTED Metal1 ( 1000 1000 ) ( 5000 * ) Via1_XY
      NEW Metal2 ( 5000 1000 ) ( * 9000 ) ;
"""

ABOVE_NET = """\
    - data ( u_a Y ) ( u_b A )
      + ROUTED Metal2 ( 1000 1000 ) ( 5000 * ) TopVia1_X
      NEW TopMetal1 ( 5000 1000 ) ( * 9000 ) ;
"""

UNKNOWN_VIA_NET = """\
    - data ( u_a Y ) ( u_b A )
      + ROUTED Metal1 ( 1000 1000 ) ( 5000 * ) Via9_XY ;
"""


def layout(net, port_x=35000):
    return f"""\
VERSION 5.8 ;
DESIGN sample ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 1 ;
    - IO_BOND_pad_in bondpad_70x70 + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 1 ;
    - pad_in + NET pad_in + SPECIAL + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( {port_x} 35000 ) N ;
END PINS
SPECIALNETS 1 ;
    - pad_in ( PIN pad_in ) ( IO_BOND_pad_in pad ) + USE SIGNAL ;
END SPECIALNETS
NETS 1 ;
{net}END NETS
END DESIGN
"""


def run_check(tmp_path, def_text):
    (tmp_path / "tech.lef").write_text(LEF)
    (tmp_path / "chip.def").write_text(def_text)
    report = tmp_path / "route_layers.rpt"
    result = subprocess.run(
        [sys.executable, str(REPO / "scripts" / "route_layers.py"), "--def", str(tmp_path / "chip.def"),
         "--lef", str(tmp_path / "tech.lef"), "--top-layer", "Metal2", "--report", str(report)],
        capture_output=True, text=True)
    return result.returncode, report.read_text()


def test_passes_with_wires_below_the_top_layer(tmp_path):
    code, report = run_check(tmp_path, layout(GOOD_NET))
    assert code == 0
    assert "route layers: PASS" in report
    assert "on a bond pad of their net: 1" in report


def test_fails_on_a_wire_above_the_top_layer(tmp_path):
    code, report = run_check(tmp_path, layout(ABOVE_NET))
    assert code == 1
    assert "data: wire on TopMetal1" in report
    assert "data: via on TopMetal1" in report


def test_fails_on_a_port_off_its_bond_pad(tmp_path):
    code, report = run_check(tmp_path, layout(GOOD_NET, port_x=150000))
    assert code == 1
    assert "port pad_in: pin on TopMetal1" in report


def test_fails_on_an_unknown_via(tmp_path):
    code, report = run_check(tmp_path, layout(UNKNOWN_VIA_NET))
    assert code == 1
    assert "cannot read the input" in report
