#!/usr/bin/env python3
"""Run the floorplan check on a small lane DEF, as planned, with one pin moved north, and against a start with a macro moved."""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")

LEF = """MACRO fakeregfile_64x64
  CLASS BLOCK ;
  SIZE 8.360 BY 28.000 ;
END fakeregfile_64x64
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.35 BY 0.27 ;
END SDFHx1_ASAP7_75t_R
MACRO FILLER_ASAP7_75t_R
  CLASS CORE ;
  SIZE 10500 BY 0.27 ;
END FILLER_ASAP7_75t_R
"""

SETUP = "set max_routing_layer M6\nset core_margin 1.08\nset min_pin_pitch 0.05\n"

CHAINS = "chain 0 clk scan_in[0] scan_out[0] 1\nflop_a\nend\nchain 1 ring_clk scan_in[1] scan_out[1] 1\nflop_b\nend\n"


def make_def(clk_y, resid_x=56224):
    return f"""VERSION 5.8 ;
DESIGN zfp_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 65664 95040 ) ;
COMPONENTS 5 ;
    - u_chan.u_macro fakeregfile_64x64 + FIXED ( 1080 1080 ) FN + HALO 2000 2000 2000 2000 ;
    - u_resid.u_macro fakeregfile_64x64 + FIXED ( {resid_x} 1080 ) N + HALO 2000 2000 2000 2000 ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 20000 40000 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 30000 40000 ) N ;
    - bulk FILLER_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -100 ) ( 12 100 )
        + PLACED ( 32000 {clk_y} ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -100 ) ( 9 100 )
        + PLACED ( 33000 100 ) N ;
END PINS
END DESIGN
"""


def run(folder, name, clk_y, start=None):
    def_file = os.path.join(folder, name + ".def")
    open(def_file, "w").write(make_def(clk_y))
    same_as = []
    if start is not None:
        same_as = ["--same-as", os.path.join(folder, name + "_start.def")]
        open(same_as[1], "w").write(make_def(clk_y, resid_x=start))
    result = subprocess.run([sys.executable, CHECK, "--block", "zfp_lane", "--def", def_file,
                             "--setup", os.path.join(folder, "setup.tcl"),
                             "--chains", os.path.join(folder, "chains.txt"),
                             "--lef", os.path.join(folder, "cells.lef"), *same_as],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    return result.returncode


def main():
    with tempfile.TemporaryDirectory() as folder:
        open(os.path.join(folder, "cells.lef"), "w").write(LEF)
        open(os.path.join(folder, "setup.tcl"), "w").write(SETUP)
        open(os.path.join(folder, "chains.txt"), "w").write(CHAINS)
        planned = run(folder, "planned", 100)
        moved = run(folder, "pin_north", 94940)
        same = run(folder, "same_macros", 100, start=56224)
        macro_moved = run(folder, "macro_moved", 100, start=56000)
    passed = int(planned == 0) + int(moved != 0) + int(same == 0) + int(macro_moved != 0)
    print(f"{passed} passed, {4 - passed} failed")
    return 0 if passed == 4 else 1


if __name__ == "__main__":
    sys.exit(main())
