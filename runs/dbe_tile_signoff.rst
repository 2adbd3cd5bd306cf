.. ===========================================================================
.. dbe_tile_signoff.rst : full sign-off of the routed tile
.. ===========================================================================

######################################
Tile Sign-off
######################################

1. Run
======

``make tile-signoff`` ran ``signoff run signoff/dbe_tile.toml -j 4`` on the
routed tile (``build/dbe_tile/final.odb`` and ``final.gds``), built by the
committed flow: M2 rails under the M1 rails, routing layers set before global
placement and 15 ps of hold margin in repair (run E of the tile routing
record). A first run with ``--record`` wrote the figures to
``runs/signoff.csv``, and a second run without it compared them. Both ended
with SIGNOFF PASS. The second passed 27 checks, ``record`` among them, with
frozen, macros, antenna, rebuilt, levels, goals and faults not applicable.

2. Earlier layouts
==================

The first routed tile named its scan port cells with brackets, which the SPEF
reader could not match, so 20 nets had no parasitics and hold from
``scan_in[4]`` read -35.5 ps. The second failed ``drc`` with 67 markers of
V1.S.3 (V1 corner spacing) beside the short M2 pads of the grid's via stacks,
which the router does not see. M2 rails under the M1 rails, as in the
platform's own grid, removed them, and that layout (run C) passed sign-off
with +92.3 ps of setup and +8.3 ps of hold. Its placement had used every
layer of the technology for its congestion estimate, and the run that fixed
that left +5.6 ps of hold at FF, too little for flat timing, so the hold
margin was raised. The tile routing record gives the detail.

3. Figures
==========

The main figures of the passing run are given below.

.. table:: Tile sign-off figures

   ==============================  ==============
   Figure                          Value
   ==============================  ==============
   Setup slack, SS, func           +71.1 ps
   Hold slack, FF, func and shift  +11.9 ps
   Clock latency (mean, SS)        217.7 ps
   Clock skew                      30.3 ps
   Port register skew              16.9 ps
   Clock slew at registers (TT)    27.3 ps
   Power (workload, TT)            3.44 mW
   Static IR drop                  0.105% (0.73 mV)
   Router violations               0
   DRC violations                  0
   Placed cells                    16,377
   Utilization                     61.5%
   ==============================  ==============

The DRC check ran on 36 of the die's 48 windows, and 13,476 markers in 11
rules that stock blocks also break were not judged, as the command notes.
The static IR drop feeds each net over its 18 M5 pin shapes, so it is the
tile's own share of the drop, against its limit of 0.4%.

4. Run F
========

Run F of the tile routing record (output port cells at the pins, the
shallower clock tree) was signed off with ``signoff run signoff/dbe_tile.toml
-j 6 --record`` into its own output folder. Its first final database had 20
port cells and relays with no supply pins connected and failed ``grid`` and
``ir``. After the final stage was fixed and run again, the run gave SIGNOFF
PASS with 27 checks passed and ``record`` not applicable, since it wrote the
new figures to ``runs/signoff.csv``. No second run compared them. The main
figures are given below.

.. table:: Tile sign-off figures, run F

   ==============================  ==============
   Figure                          Value
   ==============================  ==============
   Setup slack, SS, func           +66.6 ps
   Hold slack, FF, func and shift  +12.8 ps
   Clock latency (mean, SS)        188.0 ps
   Clock latency (mean, FF)        110.1 ps
   Clock skew                      35.0 ps
   Port register skew              14.7 ps
   Clock slew at registers (TT)    25.1 ps
   Power (workload, TT)            3.41 mW
   Static IR drop                  0.208% (1.46 mV)
   DRC violations                  0
   Utilization                     60.9%
   ==============================  ==============

The DRC check ran on 36 of the die's 48 windows, and 13,498 markers in 11
rules that stock blocks also break were not judged, as the command notes.
