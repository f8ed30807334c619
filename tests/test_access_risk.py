"""Tests of eco/access_risk.py on a small DEF and LEF written here."""
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[1] / 'eco' / 'access_risk.py'

LEF = """MACRO FLOP
  SIZE 1.0 BY 0.27 ;
  PIN SI
    PORT
      LAYER M2 ;
        RECT 0.467 0.108 0.59 0.126 ;
      LAYER M1 ;
        RECT 0.504 0.106 0.522 0.207 ;
    END
  END SI
  PIN D
    PORT
      LAYER M1 ;
        RECT 0.1 0.05 0.118 0.2 ;
    END
  END D
END FLOP
"""

# Cell line every 570 units in x: flop a at x=100 has its SI pin at 567..690,
# crossed by the line at 570; flop b at x=1000 has it at 1467..1590, crossed by
# none (lines at 1140 and 1710).
DEF = """VERSION 5.8 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000 3000 ) ;
GCELLGRID X 0 DO 6 STEP 570 ;
GCELLGRID Y 0 DO 6 STEP 570 ;
COMPONENTS 2 ;
    - a FLOP + PLACED ( 100 0 ) N ;
    - b FLOP + PLACED ( 1000 0 ) N ;
END COMPONENTS
NETS 3 ;
    - n_risky ( a SI ) ( x Y ) + USE SIGNAL
      + ROUTED M2 ( 600 117 ) ( 900 * ) ;
    - n_clear ( b SI ) ( x Y ) + USE SIGNAL
      + ROUTED M2 ( 1500 117 ) ( 1800 * ) ;
    - n_via ( a D ) + USE SIGNAL
      + ROUTED M2 ( 209 100 ) VIA12 ;
END NETS
END DESIGN
"""


def run(tmp_path, def_text, lef_text=LEF):
    (tmp_path / 'cells.lef').write_text(lef_text)
    (tmp_path / 'block.def').write_text(def_text)
    out = tmp_path / 'risk.txt'
    result = subprocess.run([sys.executable, str(SCRIPT), '--def', str(tmp_path / 'block.def'),
                             '--out', str(out), str(tmp_path / 'cells.lef')],
                            capture_output=True, text=True)
    return result, out


def test_lists_only_the_wire_over_a_crossed_pin(tmp_path):
    # Component x is not placed, so it is left out of this DEF's nets
    text = DEF.replace(' ( x Y )', '')
    result, out = run(tmp_path, text)
    assert result.returncode == 0, result.stderr
    assert out.read_text().split() == ['n_risky']
    assert 'FLOP/SI 1' in result.stdout


def test_fails_on_a_component_without_placement(tmp_path):
    result, _ = run(tmp_path, DEF)
    assert result.returncode != 0
    assert 'not placed' in (result.stderr + result.stdout)


def test_fails_without_a_cell_grid(tmp_path):
    text = DEF.replace(' ( x Y )', '').replace('GCELLGRID X 0 DO 6 STEP 570 ;\n', '')
    result, _ = run(tmp_path, text)
    assert result.returncode != 0
    assert 'GCELLGRID' in (result.stderr + result.stdout)


def test_fails_on_a_master_without_lef(tmp_path):
    text = DEF.replace(' ( x Y )', '')
    result, _ = run(tmp_path, text, LEF.replace('FLOP', 'OTHER'))
    assert result.returncode != 0
    assert 'no LEF for FLOP' in (result.stderr + result.stdout)


if __name__ == '__main__':
    sys.exit(pytest.main([__file__, '-q']))
