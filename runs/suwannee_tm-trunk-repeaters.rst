Top clock trunk repeaters
=========================

The top's ``core_clk`` trunk runs from the southwest pin to a tap buffer in
the centre column and branches from there to the eight partition pins, with
a BUFx16f_ASAP7_75t_SL every 200 um on M6 and M7 at the 0.16 um rule. These
trials look for a repeater and step that carry the clock faster along the
trunk at SS, with the input slew of every trunk buffer kept under 60 ps at
TT, the clock slew limit.

Method
------

``scripts/trunk_wire.tcl`` (scripts of this commit) builds a chain of
twelve repeaters, spaces them evenly and times the six middle stages. It now
takes the corner, the steps and the wire models from ``CORNER``, ``STEPS``
and ``MODELS``, reports the worst input slew of either edge over the timed
stages, the fall delay per um and the repeater area, and sizes its core to
the longest step. With no settings it prints the figures it gave before
(BUFx16f, M7 at 0.16 um, 200 um: 45.4 ps per stage, 0.227 ps/um, 52.7 ps).
A wire model that it does not know stops the run (``MODELS="M7_0.16um
M8_bogus"`` fails with ``no wire model M8_bogus``).

Delay per um is the rise arrival at SS (0.63 V, 100 C). Wires are
estimated, not extracted, in three models:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - model
     - resistance
     - capacitance
     - origin
   * - ``M7_0.16um``
     - 2.5 ohm/um
     - 0.22 fF/um
     - platform M7, resistance scaled by width
   * - ``M6_0.16um``
     - 2.37 ohm/um
     - 0.25 fF/um
     - platform M6, resistance scaled by width
   * - ``trunk_rule``
     - 2.5 ohm/um
     - 0.25 fF/um
     - the clock stage's own trunk estimate (``trunk_wire_resistance``,
       ``trunk_wire_capacitance``)

The path figures below were read on copies of top run 13's clock-build and
clock-tree databases (placement estimate, trunk nets on the clock stage's
own estimate, as the stage reads them), at SS unless marked TT.

Repeater and step
-----------------

On M7 at the 0.16 um rule:

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 14 14 22

   * - repeater
     - step
     - ps/um at SS
     - input slew at TT
     - input slew at SS
     - area (per repeater 0.321 or 0.437 um2)
   * - BUFx16f_ASAP7_75t_SL
     - 150 um
     - 0.248
     - 30.8 ps
     - 38.6 ps
     - 2.14 um2/mm
   * - BUFx16f_ASAP7_75t_SL
     - 200 um
     - 0.227
     - 43.7 ps
     - 52.7 ps
     - 1.60 um2/mm
   * - BUFx16f_ASAP7_75t_SL
     - 250 um
     - 0.218
     - 59.6 ps
     - 69.8 ps
     - 1.28 um2/mm
   * - BUFx16f_ASAP7_75t_SL
     - 300 um
     - 0.214
     - 78.4 ps
     - 89.7 ps
     - 1.07 um2/mm
   * - BUFx16f_ASAP7_75t_SL
     - 400 um
     - 0.215
     - 125.4 ps
     - 138.5 ps
     - 0.80 um2/mm
   * - BUFx24_ASAP7_75t_SL
     - 150 um
     - 0.262
     - 29.8 ps
     - 35.8 ps
     - 2.92 um2/mm
   * - BUFx24_ASAP7_75t_SL
     - 200 um
     - 0.237
     - 42.0 ps
     - 48.6 ps
     - 2.19 um2/mm
   * - BUFx24_ASAP7_75t_SL
     - 250 um
     - 0.225
     - 57.3 ps
     - 64.6 ps
     - 1.75 um2/mm
   * - BUFx24_ASAP7_75t_SL
     - 300 um
     - 0.219
     - 75.5 ps
     - 83.5 ps
     - 1.46 um2/mm
   * - BUFx24_ASAP7_75t_SL
     - 400 um
     - 0.218
     - 121.3 ps
     - 130.4 ps
     - 1.09 um2/mm
   * - BUFx24_ASAP7_75t_L
     - 150 um
     - 0.307
     - 30.7 ps
     - 38.0 ps
     - 2.92 um2/mm
   * - BUFx24_ASAP7_75t_L
     - 200 um
     - 0.277
     - 42.8 ps
     - 51.1 ps
     - 2.19 um2/mm
   * - BUFx24_ASAP7_75t_L
     - 250 um
     - 0.263
     - 58.4 ps
     - 67.5 ps
     - 1.75 um2/mm
   * - BUFx24_ASAP7_75t_L
     - 300 um
     - 0.257
     - 76.9 ps
     - 86.8 ps
     - 1.46 um2/mm
   * - BUFx24_ASAP7_75t_L
     - 400 um
     - 0.253
     - 123.1 ps
     - 134.4 ps
     - 1.09 um2/mm

BUFx16f_ASAP7_75t_SL is the fastest of these repeaters at every step from
150 um on every wire model. BUFx24 drives the wire harder but loads the
stage before with a larger input, and the SLVT BUFx24 stays 0.003 ps/um
(400 um) to 0.014 ps/um (150 um) behind. The LVT flavours are 0.04 to 0.06
ps/um slower (BUFx16f_ASAP7_75t_L 0.271 ps/um at 200 um). The smaller
BUFx12f_ASAP7_75t_SL, also run, lies 0.001 to 0.007 ps/um behind BUFx16f
from 150 um. The curve is flat beyond 250 um, with its lowest point at 350
um (0.213 ps/um, 100.4 ps of slew at TT).

The slew limit sets the step. The 60 ps at TT is passed between 225 and
240 um on the clock stage's own estimate and on M6, and just above 250 um
on the M7 model:

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - BUFx16f_ASAP7_75t_SL
     - step
     - ps/um at SS
     - input slew at TT
     - input slew at SS
   * - ``trunk_rule``
     - 200 um
     - 0.244
     - 48.7 ps
     - 58.8 ps
   * - ``trunk_rule``
     - 225 um
     - 0.239
     - 57.3 ps
     - 68.1 ps
   * - ``trunk_rule``
     - 250 um
     - 0.236
     - 66.7 ps
     - 78.1 ps
   * - ``M6_0.16um``
     - 200 um
     - 0.242
     - 47.5 ps
     - 57.7 ps
   * - ``M6_0.16um``
     - 225 um
     - 0.236
     - 55.8 ps
     - 66.7 ps
   * - ``M6_0.16um``
     - 240 um
     - 0.234
     - 61.0 ps
     - 72.5 ps

The settings' figure of 0.23 ps/um comes from the M7 model at 0.22 fF/um.
The stage itself estimates the trunk at 0.25 fF/um, which gives 0.244 ps/um
at 200 um.

The path to the farthest pin
----------------------------

At the end of run 13's clock-tree stage the farthest pin, ``u_port0``, lies
916 um of trunk from the port. Its clock passes (mid arrival, SS):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - stage
     - length
     - delay
     - arrival
   * - port driver to ``clock_trunk_buffer_1``
     - 2 um
     - 5.2 ps
     - 5.2 ps
   * - three root stages to the tap buffer
     - 200, 200 and 103 um
     - 125.4 ps
     - 130.6 ps
   * - tap buffer, 22 loads
     - 16 um
     - 41.3 ps
     - 171.9 ps
   * - two branch stages to the pin
     - 212 and 183 um
     - 96.5 ps
     - 268.4 ps

Every stage with a long wire costs 43 to 50 ps. A per-um gain therefore
reaches the pin only where it removes a stage, since the chains restart at
the tap and the last stage of each chain is short. With the stage delays of
the ``trunk_rule`` model and these lengths (503 um before the tap, 393 um
after), the sum of the root and branch stages changes as follows against
200 um:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - step
     - buffers placed every step
     - buffers spread evenly over each chain
   * - 225 um
     - +2.2 ps (a 53 um last stage before the tap)
     - -0.6 ps
   * - 250 um
     - +7.3 ps (a 3 um last stage before the tap)
     - -0.6 ps
   * - 300 um
     - -6.9 ps
     - -10.1 ps (two root stages of 252 um)

A step that the slew limit allows thus gains at most 0.6 ps on this path,
against 5 to 8 ps that the per-um figures alone would suggest over 940 um
(0.005 ps/um within the limit on the stage's estimate, 0.009 ps/um on the
M7 model at 250 um). The only larger gain, about 10 ps at SS, comes from
a root chain of two stages of 252 um, whose input slew is 59.6 ps at TT on
the M7 model and 66.7 ps on the stage's estimate. That is at or over the
limit until an extraction of the wide rule settles its capacitance.

Swapping every trunk buffer of the clock-build database to BUFx24 confirms
the chain figures: the partition pins move from 271.1 to 285.0 ps (mean
278.0) to 282.5 to 305.8 ps (mean 291.5) with BUFx24_ASAP7_75t_SL, and to
329.3 to 357.2 ps with BUFx24_ASAP7_75t_L. A BUFx24_ASAP7_75t_SL at the tap
alone gains 2.0 ps on the clock-build database and loses 0.7 ps on the
clock-tree database.

The first stage
---------------

The 38.5 ps of the first stage is the late arrival at the output of
``clock_trunk_buffer_1``, which stands 2 um from the port. Of that, 6.1 ps
is the constraints' BUFx4_ASAP7_75t_R driver to the buffer's input, and
32.4 ps is the buffer driving its 200 um wire. From input to input the
stage takes 45.2 ps, where the next takes 50.7 ps, so it is an ordinary
repeater stage. A BUFx24 at the pin leaves the driver's share at 6.1 ps,
and a smaller buffer would save a little there but lose more on the wire.
The first stage cannot be cut, apart from the 5 to 6 ps of the port driver,
which the constraints set.

Other findings
--------------

* The 271.1 to 285.0 ps that the clock-tree stage prints is read on the
  clock-build database, where the tap net also carries the heads of zones
  ``channel_3_south`` and ``channel_2_south``, 182 and 117 um from the tap
  (input slew 201.3 and 136.0 ps at SS). The stage then puts the zones'
  delay buffers at the tap, and the database it writes reads 258.4 to
  275.5 ps (mean 264.7) with the tap net's worst input slew at 58.7 ps at
  SS and 49.4 ps at TT.
* The latest pin is not the farthest. ``u_port5`` (753 um) and ``u_port3``
  carry two delay buffers of the pin balancing, about 39 ps, and arrive 7.1
  and 4.6 ps after ``u_port0`` (916 um), within the 15 ps match.

Not checked
-----------

The 0.16 um wires have not been extracted, and the chain has no vias and no
coupling. The gains on the path are sums of the chain's stage delays, not a
rebuilt trunk, since no flow stage was run with another step. At TT only the
chain, the tap net and the partition pins were read. The other trunk nets
of run 13 were read at SS, where the input of the second buffer on the
branch to ``u_port0`` reaches 61.4 ps.
