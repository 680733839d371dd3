"""The check of scripts/check_views.py on small hand-written views: it passes three views
whose clock-to-output tables fall from the slow corner to the fast, and fails a fast view
that holds the slow corner's delays, as one written with both corners loaded did."""

import pathlib
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parents[1]

NAMES = {"slow": ("slow_1p08V_125C", "1.08", "125.0"),
         "typ": ("typ_1p20V_25C", "1.20", "25.0"),
         "fast": ("fast_1p32V_m40C", "1.32", "-40.0")}


def view(corner, delays, conditions=None):
    name, voltage, temperature = NAMES[corner]
    voltage, temperature = conditions or (voltage, temperature)
    values = ",".join(f"{delay:.5f}" for delay in delays)
    return f"""\
library (mahlab_corr_{name}) {{
  nom_temperature                : {temperature};
  nom_voltage                    : {voltage};
  cell ("mahlab_corr") {{
    pin("code_rd") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
          index_1("0.00100,  0.30000");
          values("{values}");
        }}
      }}
    }}
  }}
}}
"""


def write_views(folder, delays, fast_conditions=None):
    folder.mkdir()
    for corner in ("slow", "typ", "fast"):
        conditions = fast_conditions if corner == "fast" else None
        (folder / f"mahlab_corr_{corner}.lib").write_text(view(corner, delays[corner], conditions))
    return folder


def run_check(folder):
    return subprocess.run([sys.executable, str(REPO / "scripts/check_views.py"), str(folder)],
                          capture_output=True, text=True, timeout=60)


def test_separate_corners_pass(tmp_path):
    folder = write_views(tmp_path / "views", {"slow": (2.17, 2.70), "typ": (1.35, 1.70), "fast": (0.95, 1.48)})
    result = run_check(folder)
    assert result.returncode == 0, result.stdout
    assert "views: PASS, 3 clock-to-output tables" in result.stdout


def test_fast_view_with_slow_delays_fails(tmp_path):
    folder = write_views(tmp_path / "views", {"slow": (2.17, 2.70), "typ": (1.35, 1.70), "fast": (2.17, 2.70)},
                         fast_conditions=("1.08", "125.0"))
    result = run_check(folder)
    assert result.returncode == 1
    assert "nominal voltage 1.08, not the 1.32 of its library name" in result.stdout
    assert "code_rd cell_rise: slow 2.17, typ 1.35, fast 2.17 ns do not fall" in result.stdout


def test_missing_view_fails(tmp_path):
    folder = write_views(tmp_path / "views", {"slow": (2.17, 2.70), "typ": (1.35, 1.70), "fast": (0.95, 1.48)})
    (folder / "mahlab_corr_typ.lib").unlink()
    result = run_check(folder)
    assert result.returncode == 1
    assert "mahlab_corr_typ.lib" in result.stdout
