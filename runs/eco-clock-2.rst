.. ----------------------------------------------------------------------------
.. eco-clock-2.rst    Top clock balance through routing, hold at the end
.. ----------------------------------------------------------------------------

=====================================================
eco-clock-2: Top Clock Balance and the Last Hold Miss
=====================================================

1 Question
==========

In ``signoff-full-3`` the base outline's ECO stage left SS setup 15.5 ps
below its value before the ECO, beyond the stage's own tolerance of 5 ps,
while its clock balance moved the registers' mean arrival by 35 ps. The
reduced outline ended at +3.8 ps of hold at FF, under the flow's target of
5 ps. The databases below were read from copies of ``signoff-full-3``'s databases
in a scratch build folder, each in an OpenROAD session with one corner
loaded and the stage's own parasitics: the global route's estimates
(``estimate_parasitics -global_routing`` on ``6_1_global_route.odb``), the
extracted SPEF of ``7_1_finish`` and of ``7_3_eco``, and the ECO's own mix
(placement estimates under ``7_1_finish.spef`` on ``7_2_eco.odb``). The
sessions' group means agree with the stages' logs to 0.1 ps.

2 Where the Balance Is Lost
===========================

The flow's clock report (``report_clock_balance``, base outline, SS) gives
each group's mean arrival, a slice branch counted with the slice's own
insertion of 236.4 ps:

==========================================  ==================  ======  ==========
Point                                       groups' means (ps)  spread  port off
==========================================  ==================  ======  ==========
tree, placement estimates                   690.3 to 711.4      21.1    22.6
global route, before its balance            735.5 to 776.6      41.1    29.6
global route, after its balance             765.5 to 793.4      27.9    21.9
global route, end of stage                  765.2 to 794.4      29.2    20.1
extracted after detailed routing            779.1 to 827.0      47.9    21.7
ECO, after its balance (its own timing)     819.7 to 837.1      17.4    16.4
extracted after the ECO route               821.1 to 843.3      22.2    18.5
==========================================  ==================  ======  ==========

The tree is lost in two steps. The global-route stage pads each group with
one count from the delay of one BUFx4 on the slowest group::

    balance: target 776.6 ps at SS, one BUFx4_ASAP7_75t_L adds 26.7 ps

but on ``clock_u_slice_0`` its one buffer added 35.0 ps, and the groups
stayed 28 ps apart on the stage's own estimates. Detailed routing then moved each
group by a different amount, as the following table shows. The root is the
input of a group's first padding buffer, so its change is the trunk's.

===============  ============  ==========  ========  ========  ==========
Group            global route  extracted   change    at root   below root
===============  ============  ==========  ========  ========  ==========
clock_tap_0      769.4         787.4       +18.0     +33.0     -15.0
clock_tap_1      765.2         793.0       +27.7     +35.2     -7.4
clock_tap_2      781.2         807.1       +25.9     +32.4     -6.5
clock_tap_3      781.0         807.4       +26.4     +34.7     -8.3
clock_tap_4      783.5         799.0       +15.5     +24.2     -8.7
clock_tap_5      770.6         779.1       +8.6      +22.4     -13.8
clock_u_slice_0  784.1         820.1       +36.0     +36.3     -0.3
clock_u_slice_1  794.4         827.0       +32.6     +32.8     -0.3
clock_u_slice_2  781.6         804.9       +23.3     +24.2     -0.9
clock_u_slice_3  784.4         798.9       +14.5     +16.2     -1.8
clock_u_slice_4  789.5         802.6       +13.2     +15.7     -2.5
clock_u_slice_5  783.6         819.8       +36.2     +36.4     -0.2
clock_u_slice_6  794.0         826.4       +32.4     +32.8     -0.4
clock_u_slice_7  782.1         805.4       +23.2     +24.2     -1.0
===============  ============  ==========  ========  ========  ==========

Most of the change lies on the trunk, buffer by buffer:

- From the pin to ``clock_trunk_4`` every group gains 16.6 ps, of which
  11.8 ps is the wire of ``clock_trunk_3_net``. Its guides lie on M6 (97 um)
  and M7, but the detailed router took 45 um of it on M4 and 10 um on M5,
  with 52 vias, and its resistance came out at 2.6 kohm against about
  1.5 kohm on the guides. This part is common to all groups.
- The west half of the trunk (``clock_trunk_0_0_1``, ``0_0_2`` and their
  branches, feeding taps 0 to 3 and slices 0, 1, 5 and 6) gains another 16
  to 19 ps, the east half (``clock_trunk_0_1_1``, ``0_1_2``, feeding taps 4
  and 5 and slices 2, 3, 4 and 7) 0 to 8 ps. On the west half each wire
  reads 2 to 7 ps slower than its estimate (``clock_trunk_4_net`` to
  ``clock_trunk_0_0_1`` +7.2 ps) and its buffers 1 to 2 ps slower, on the
  east half the wires 1 to 7 ps slower and the buffers 3 ps faster. The
  trunk nets carry no non-default rule, and 63 to 83% of their extracted
  capacitance is coupling to the spine's buses. Their routes keep to the
  guides' layers, ``clock_trunk_3_net`` aside.
- Below the roots, the taps' leaf trees read 7 to 15 ps faster than on the
  global route's estimates (a few ps a level, so most on ``clock_tap_0``,
  whose tree has five levels), and the slice branches do not change.

The extracted tree is therefore 48 ps wide, and the ECO pads every group up
to the latest one (``clock_u_slice_1``, 827.0 ps), which moves the mean by
35 ps.

3 What the ECO Lost
===================

The worst setup path after the ECO runs from ``u_input.arranged_layers[0]_reg``
on ``clock_tap_1`` to ``u_input.g_slice[2].u_dispatch.u_fifo.g_bank[2].slots[43]_reg``
on ``clock_tap_3``. The two taps lay 15.8 ps apart after the global route's
balance, and routing moved both by about 27 ps, so the global route's
repair had timed this path with the launching tap's mean 15.8 ps ahead of
the capturing tap's. The ECO's balance
gave ``clock_tap_1`` two buffers and ``clock_tap_3`` one:

==============================  ===========  ===========  ==========
Path figure (SS)                before ECO   after ECO    change
==============================  ===========  ===========  ==========
launch clock                    845.4 ps     898.6 ps     +53.2
capture clock                   754.0 ps     777.4 ps     +23.4
data path                       873.3 ps     864.4 ps     -8.9
slack                           +38.6 ps     +17.8 ps     -20.8
==============================  ===========  ===========  ==========

The ECO's balance also read its own buffers wrong. It puts a new padding
buffer in front of the group's first one, on the trunk net, and then reads
the SPEF of ``7_1_finish`` again, which still names the old load::

    [WARNING STA-1651] build/top/base/7_1_finish.spef line 2602070, clock_tap_1_pad_610315 not connected to net clock_trunk_2_1_1_net.

The new buffer is then timed without the trunk's wire to it. The first
measure gave one BUFx4 16.4 ps (13.4 ps on the reduced outline), where it
adds about 27 ps, so groups passed the target, and on ``clock_tap_1`` the ECO
read the launch clock 6.6 ps early, 4.5 ps of it at the new buffer. Its
setup repair brought the worst slack to +30.0 ps on its own timing (this
path read +35.7 ps after an SLVT swap of ``_42245_``), and +17.8 ps was
left once the touched nets were routed and extracted.

4 Hold at FF on the Reduced Outline
===================================

The reduced outline's last hold paths at FF in sign-off are the return
data from ``u_slice_3`` into the rotation crossbar and one dispatch FIFO
slot:

.. code-block:: text

   0.0038 u_slice_3 -> u_read.u_rotate.return_data[106]_reg
   0.0051 u_input.g_slice[0].u_dispatch.entry_sos_reg -> u_input.g_slice[0].u_dispatch.u_fifo.g_bank[3].slots[70]_reg
   0.0063 u_slice_3 -> u_read.u_rotate.return_data[110]_reg

The flow's last hold repair is the ECO's, at a margin of 15 ps on both
corners (``repair_timing -hold`` ended at +15.0 ps). Its timing and the
routed result differ on these paths. For ``return_data[106]`` at FF, read
on the ECO's database with its parasitics and after the ECO's route:

==============================  ===============  ===============
Path figure (FF)                ECO's database   after ECO route
==============================  ===============  ===============
launch clock at u_slice_3 pin   380.7 ps         376.6 ps
wire of ret_data[106]           30.8 ps          20.5 ps
slack                           +17.9 ps         +3.8 ps
==============================  ===============  ===============

The net ``ret_data[106]`` kept its wires through the ECO, but the ECO put
delay cells on its neighbours on the same bus (``ret_data[102]``, ``[103]``,
``[105]``, ``[108]``, ``[109]`` and others), whose nets were routed again,
and extraction after the ECO read its wire 10.3 ps faster than before. The
launch clock came 4.1 ps earlier, 4.8 ps of it at ``clock_trunk_0_1_2``,
whose nets the ECO did not touch, so that part lies in their extraction
after the ECO's route. The path sat above the ECO's margin, so it got no
delay cell, and nothing after the ECO repairs hold. The ECO's own test for a
miss also counts only a negative slack: had the balance not put hold below
zero, the stage would not have repaired hold at all, and the +3.2 ps before
it would have stood. The corners are not the cause: a session on the ECO's
database (``7_2_eco.odb``, placement estimates under ``7_1_finish.spef``)
reads the same worst hold with both corners loaded as with FF alone, +5.5 ps
at FF. That is below the repair's own +15.0 ps, since the session reads the
older SPEF again over the nets that the repair changed.

5 Changes
=========

- Padding buffers (``pad_chain``, commit 1d6361e): once a group has a
  padding buffer, a new one goes between the last of them and the group
  buffer, so that the trunk net keeps its pins and its extracted wire.
- Global-route balance (6f22e42): the groups are padded in rounds
  (``balance_clock_rounds``), as on the extracted wires, so that no group
  is left more than half a buffer from the target on the route's own
  estimates.
- ECO targets and hold round (eec4481): the ECO repairs while setup is
  under 10 ps or hold under 5 ps (``TOP_ECO_SETUP_TARGET``,
  ``TOP_ECO_HOLD_TARGET``) rather than under zero. The post-route slew
  stage repairs hold under the target on the extracted wires of
  ``7_3_eco`` to a margin of 15 ps (``TOP_ECO_HOLD_ROUND_MARGIN``, 10 ps
  in the trial below), and routes the delay cells' nets with its slew
  round.

6 Trials
========

The trials ran the flow's stage scripts on copies of ``signoff-full-3``'s
reduced outline in a scratch build folder, at 4 threads, with the slice's
views of that run.

The ECO stage (``eco.tcl``) on ``7_1_finish`` with the new padding gave
the following balance, against the same stage in ``signoff-full-3``:

==============================  ==================  ==================
Reduced outline, SS             signoff-full-3      new padding
==============================  ==================  ==================
one BUFx4, first measure        13.4 ps             27.5 ps
padding buffers added           13                  10
groups' means after balance     828.9 to 859.7 ps   827.3 to 845.8 ps
port registers off the mean     27.6 ps             22.1 ps
setup, hold after balance       +52.9, -24.2 ps     +44.3, -3.9 ps
==============================  ==================  ==================

That trial also raised the ECO's hold margin from 15 to 25 ps. Its repair
then found 5,565 endpoints under the margin (379 at 15 ps) and was stopped
before it inserted any, and the margin stays at 15 ps. The ECO's repair and
route with the new padding were not run to the end.

The post-route stage (``eco_slew.tcl``) on ``7_3_eco`` found no slew to
mend and hold under the target, and repaired it on the extracted wires::

    [INFO RSZ-0046] Found 7 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |   3.789 |   0.000 | u_read.u_rotate.return_data[106]_reg/D
    final |       0 |       1 |            0 |    +0.0% |  10.584 |   0.000 | u_input.g_slice[5].u_dispatch.out_data[18]_reg/D
    hold round: 8 cells new or of another width

The round routed the 16 nets of its 8 delay cells without violations. The
stage took 46 minutes at 4 threads, most of it the router's first two
passes over the whole die. The stage's final extraction gave:

==============================  ==================  ==================
Reduced outline                 ``7_3_eco``         after the round
==============================  ==================  ==================
setup, SS                       +33.5 ps            +33.4 ps
hold, SS                        +5.6 ps             +8.3 ps
hold, FF                        +3.8 ps             +5.3 ps
setup, FF                       +225.4 ps           +225.3 ps
slew over the limit             0                   0
==============================  ==================  ==================

The worst hold is now ``u_slice_3`` into ``return_data[101]``, a bit of the
same bus whose net the round did not touch, at +5.3 ps against the round's
own +10.6 ps, so routing the round's nets moved it by about 5 ps as the
ECO's route had moved ``return_data[106]`` by 10.3 ps. The round's margin
was therefore raised from 10 to 15 ps (commit 4d1efa3), which was not run.
The run's last line failed (``invalid command name``) because the script
was edited while the stage ran, which OpenSTA's ``source`` reads line by
line; every command before it had run, and the figures above are from it.

7 Not Done
==========

- The global route with the balance in rounds was not run; its figures
  come only from the next full build. The trunk's own change from the
  global route's estimates to extraction (16 to 36 ps, west half 10 to 19
  ps more than east) is not removed by any of these changes, so the ECO
  will still pad the east half's groups more than the west half's. A
  non-default rule on the trunk nets (double spacing, to cut the coupling
  that makes up most of their capacitance) is the next step, and has not
  been tried.
- No ECO stage was run to the end with the new padding, on either outline,
  so whether the base outline's ECO now stays within its 5 ps is not shown.
- The hold round was tried on ``signoff-full-3``'s reduced ``7_3_eco`` only,
  at a margin of 10 ps, not after an ECO with the new padding, and not on
  the base outline. With the slice's views changed (no early derate of
  0.85, the block's OCV in the views) the return paths' hold will move, and
  the round repairs what the extracted wires then show.
- Sign-off was not run on any trial database.
