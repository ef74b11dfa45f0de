power-1g2: power of the 833 ps grade, and the SRAM bus-pin energy that sign-off leaves out
==========================================================================================

The 833 ps grade runs release 1.1's RTL with ``clk`` at 833 ps, and the
sign-off workload then runs the same cycles in less time. Before any
synthesis or layout of the grade we predicted its power on that workload
from release 1.1's sign-off runs, top-eco-2 for the top and lane-route-3
for the lane. On the way we traced the 0.87 mW of SRAM pin energy that
was missing when release 1.1's power was predicted (top-eco-1). It is
left out by the timer inside the sign-off command's power check, and the
prediction adds it.

SRAM bus-pin energy
-------------------

Both SRAM views charge 1.345 pJ for each clock edge and 0.013 pJ for each
toggle of ``ce_in``, ``we_in`` and every bit of ``addr_in`` and ``wd_in``
(``wd_in`` has two groups, one for each value of ``we_in``, at 0.013 pJ
each). The groups of ``addr_in`` and ``wd_in`` stand inside the
``bus(addr_in)`` and ``bus(wd_in)`` groups, which Liberty applies to every
bit, and not in a pin group of each bit. The ten SRAMs have 840 such bus
pins. top-eco-1 matched the power table only when it left these groups
out, so we checked each step that could drop them.

===========================  ==============================================  =============================================
Step                         What was read or run                            Finding
===========================  ==============================================  =============================================
Activity from our            top-eco-2's activity file and power check       Every bus pin has its own line, and the
testbench                                                                    check annotated every pin that it counts
Our Liberty use              The SRAM views that the power check reads,      They differ from the kit's views only in the
                             against the kit's                               ``timing_type`` of ``rd_out``, so the power
                                                                             groups are the kit's
The power check's script     top-eco-2's power script and log                It reads the views, the layout, the
                                                                             parasitics and the activity, and takes each
                                                                             leaf instance's power from the timer. No
                                                                             step picks pins. The command adds the fixed
                                                                             SRAM figures to the table's sum
The timer                    Our own session on the run's inputs             It drops groups written at bus level
===========================  ==============================================  =============================================

The activity file gives, for example::

   set "::so::activity(lane\[0\].u_buffer.u_sram.u_macro.addr_in\[0\])" {1.25879e+08 0.230581}

and the ``annotated`` item of the power check in the run's report reads::

   100 % (at least 95), of 127194 pins

with an empty list of unannotated pins. The power script takes every
instance's figure from one call to the timer, and its log has no message
about the SRAM views::

   puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]

Our session is ``scripts/sram_pin_power.tcl`` (``make sram-pin-power``).
It reads the run's ``final.odb``, its TT parasitics, its port constraints,
its activity file and the same views, in OpenROAD 26Q2, the timer that
the sign-off command (version 1.6d) runs. It fails if any bus pin lacks the
workload's activity. It gives each SRAM's power, then holds the 840 bus
pins still at their own high times and gives it again. A second session
does the same on copies of the views in which ``scripts/sram_bit_views.py``
has moved the same groups into a pin group for each bit, with nothing else
changed. Internal power, in mW:

============  ============  ============  ==============  ==============  =============
SRAM          Run's views,  Run's views,  Per-bit views,  Per-bit views,  From the
              toggling      still         toggling        still           views' tables
============  ============  ============  ==============  ==============  =============
``lane[0]``   0.3455        0.3455        0.4018          0.3455          +0.0563
``stage[0]``  0.8962        0.8962        1.1106          0.8962          +0.2144
Ten SRAMs     4.5545        4.5545        5.4283          4.5545          +0.8739
============  ============  ============  ==============  ==============  =============

::

   sram_pin_power: 10 SRAMs, internal 4.5545 mW, 4.5545 mW with the bus pins still, difference 0.0000 mW
   sram_pin_power: 10 SRAMs, internal 5.4283 mW, 4.5545 mW with the bus pins still, difference 0.8739 mW

With the run's views the session gives exactly the figures of top-eco-2's
instance table, and the bus pins' activity changes nothing. With the
groups on each bit, the same activity adds 0.8739 mW, which is what the
views' 0.013 pJ times each pin's toggle rate gives. Each code SRAM misses
about 0.056 mW and each staging SRAM 0.214 mW.

So the energy is lost in the timer that the sign-off command runs, which
reads internal power groups at bus level without a warning and never
charges them. Our activity and the views that the command reads are
complete, so this is the command's fault and not ours. Release 1.1's
``power_mw`` of 127.72 mW is 0.87 mW low (128.60 mW with the pins), which
still meets its 139 mW goal. We change nothing in the grade for it. A
per-bit copy of the views could be given to the command as the SRAMs'
Liberty, but it would feed every check, timing included, and the SRAMs
would then no longer be signed off on the kit's views. The grade's
prediction adds the energy, scaled by the clock like the rest of the
SRAMs' dynamic power (0.93 mW at 833 ps).

Prediction at 833 ps
--------------------

``scripts/power_predict.py`` (``make power-predict``, with the top's and
the lane's run folders as ``POWER_RUN`` and ``LANE_POWER_RUN``) splits
top-eco-2's ``power_mw`` into groups. The tiles count with their own
sign-off power, as the command counts them, and the top's own instances
come from the power check's instance table. Dynamic power is scaled by
889/833 = 1.0672, because the workload takes the same energy per cycle
in less time. Leakage and the specification's fixed SRAM figures (6 mW
for each fakeram_256x128, 3 mW for each fakeram7_128x64) stay as they are.
All figures are at TT, the power check's corner, and rest on the SRAMs'
abstract views, so they are estimates.

=============================================  ===============  ============  =============================
Group                                          Release 1.1, mW  833 ps, mW    Source
=============================================  ===============  ============  =============================
Tiles, 8 x own sign-off power, dynamic         73.435           78.372        lane-route-3: 9.261 mW less
                                                                              0.081 mW of leakage
Top standard cells, dynamic                    8.388            8.952         top-eco-2, instance table
Top clock tree and clock gates, dynamic        3.265            3.485         top-eco-2, instance table
SRAMs, Liberty power, dynamic                  4.644            4.956         top-eco-2, instance table
SRAMs, fixed figures                           36.000           36.000        the specification
Leakage of tiles, top cells and SRAMs          1.991            1.991         lane-route-3, top-eco-2
**Scaled release 1.1**                         **127.723**      **133.756**
SLVT in the lane, 14.4% to 25%, 8 tiles                         0.387         Liberty, lane-route-3
SLVT at the top, 0.5% to 10%                                    0.043         Liberty, top-eco-2
SRAM bus-pin energy                            0.874            0.933         this run
**Predicted**                                                   **135.118**
=============================================  ===============  ============  =============================

The prediction meets the grade's 153.6 mW by 18.5 mW and falls in the
plan's range of 134 to 138 mW. The groups add up to top-eco-2's 127.723 mW
within 5 uW, which the script checks.

SLVT leakage
~~~~~~~~~~~~

An SLVT cell leaks about ten times its LVT twin at TT. The leakage from
the TT Liberty (the ``leakage_power`` group without a ``when``), in pW:

==============================  ======  ======
Cell                            LVT     SLVT
==============================  ======  ======
INVx1                           503     5,104
NAND2xp5                        467     4,691
BUFx2                           1,342   13,615
DFFHQNx1                        2,223   22,540
SDFHx1                          2,605   26,414
Mean of the lane's LVT cells    1,906   19,325
Mean of the top's LVT cells     1,750   17,748
==============================  ======  ======

The script counts cells as the SLVT share check does, without taps, fill,
ties and macros. The lane has 4,593 SLVT cells of 31,926 (14.4%), so 25%
takes 3,389 more. The top has 163 of 31,839 (0.5%), and 10% takes 3,021
more. Each moved cell adds its workload leakage from the instance table
times the SLVT to LVT ratio of its own cell less one, on average 14.3 nW in
the lane and 14.1 nW at the top. That is 48.4 uW a tile and 42.6 uW at
the top. The average includes the scan flops (7,669 of the lane's 27,333
LVT cells), which leak more than the gates that usually move, so the
allowance is on the high side. At SS the same cells would leak about
seven times more, but power is judged at TT.

Reset and run length
~~~~~~~~~~~~~~~~~~~~

The bench holds ``rst_n`` low for the first 4,588.8 ns while it shifts the
ring's configuration in on ``ring_clk``, so that part of the run keeps its
length in ns and takes 5,509 cycles of 833 ps instead of 5,162 of 889 ps.
The grade's run should then be about 16,897 cycles in 14,075 ns, against
16,549 cycles in 14,712.5 ns. If a reset cycle costs as much as a running
one, the plain scaling above is exact. If it costs nothing, the dynamic
power is 1.99 mW lower (133.13 mW). The truth lies between, since the core
reset opens every clock gate and the registers are clocked during reset.

Checks
------

``power_predict.py`` fails unless our session on the run's views gives
the run's own figure for every SRAM, the per-bit views change nothing with
the bus pins still, the energy that the per-bit views add is within 2% of
what the views and the activity give, and the groups add up to the run's
``power_mw``. ``make power-predict-bad`` gives it the run's table in place
of the per-bit one, and it fails as it should::

   power_predict: FAIL: the timer with per-bit views adds 0.0000 mW, the views and activity give 0.8739 mW

``sram_bit_views.py`` fails when no view has power groups at bus level
(seen on the lane's view alone). The session failed on a copy of the run
folder whose activity file lacked the line of one bus pin::

   sram_pin_power: FAIL: stage[1].u_sram.u_macro/wd_in[5] has no activity from the workload (1.58437e+08 0.366 propagated)

What was not run
----------------

The workload has not been run at 833 ps, so its run length above is
derived from the bench's steps and from release 1.1's log. The prediction
uses nothing of the grade's synthesis or layout, and it leaves out what the
grade's implementation changes besides Vt: structure from resynthesis at
equal area, sizing after placement, the extra hold buffers that faster
cells need at FF, and any difference in internal power between an SLVT
cell and its LVT twin. Glitch power is left out, as it is in sign-off,
whose activity comes from a run without cell delays.
