Pin access: turned SRAMs and the placed design
==============================================

The first finding of the design review says that SRAMs turned by 90 degrees
on the 74 um die of the first plan cannot be reached. We checked it with two
runs of one script, ``flow/pin_access.tcl``. The first rebuilds the turned
layout from the synthesized netlist. The second takes the flow's placed
design, with the SRAMs upright. Both count the SRAM pins that the router's
pin access step finds a way into, global-route every net and then route the
SRAM pin nets in detail.

What we ran
-----------

Both runs are started with ``make -f Makefile -f tools/pin_access.mk
pin-access`` on a copy of the working tree at d08c877, on 8 threads, with a
time-out of 40 minutes and a detailed-route limit of 1,500 s. Each took under
two minutes. The inputs were the synthesized netlist and the placed database of
the main build as they stood at 01:19 on 24 December (sha256 41be9e84 and
7436e978). Both hold the depth-12 design, with 32,326 synthesized cells and
45,242 placed cells without taps, not the depth 14 of the current commit.

- **Turned.** The die is 12:1 and sized so that cells and SRAMs fill 52% of
  it, with rows over the whole die. The netlist's 4,740.6 um2 of cells and
  27,095.8 um2 of SRAM give 858.6 by 71.55 um. This is a little under the
  890 by 74 um of the first plan, which counted on about 7,000 um2 of cells.
  The SRAMs lie in two rows of four, banks 0 to 3 on the core's south edge in
  R270 and MYR90, banks 4 to 7 on its north edge in R90 and MXR90. All pin
  edges face the 26 um channel between the rows. Each SRAM was shifted so
  that the centre of every pin lies on an M4 track and under an M5 track,
  which is the best case for access. The cells were placed at density 0.55
  around 1.08 um halos, with taps every 25 um and the ports on M4 and M5.
- **Placed.** The flow's placed design as it is, with the SRAMs in MY and R0
  and the power grid and reserved tracks in place. Its clock tree is not yet
  built.

In both runs the routing layers are M2 to M7 for signals and M5 to M6 for
clocks, with the route stage's 25% layer adjustment. The global route takes
every net. The detailed router takes no list of nets, so the script then
removes every signal net but the 736 SRAM pin nets (91 signal pins and the
clock pin on each SRAM). The cell pins of the removed nets stay as
obstructions. A second pair
of runs (``PIN_ACCESS_NETS=all``) routed every net in detail instead.

Results
-------

=========================================  ======  ================
                                           turned  upright (placed)
=========================================  ======  ================
SRAM pins                                  736     736
pin centre on an M4 track                  736     736
pins with access points                    0       736
pins without access points                 736     0
markers on SRAM pin nets, routed alone     1,600   0
M4 shorts between a pin net and its SRAM   736     0
SRAM pins under a marker                   736     0
wiring faults, SRAM pin nets routed alone  12      0
markers on SRAM pin nets, all nets routed  1,590   0
global-route overflow (tracks)             0       1,416
=========================================  ======  ================

The pin access step of the turned run reported every SRAM pin, in every
one of the four orientations, and stopped with an error::

  #scanned instances     = 35891
  #unique  instances     = 367
  #access points         = 11485
  #stdCellPinNoAp        = 736
  [ERROR DRT-0073] No access point for g_bank\[7\].u_bank.u_sram.u_macro/rd_out[0] (fakeram7_2048x39). 736 pins have none (...)

The detailed router still entered each pin, and left the same mark on every
one of them, a short on M4 between the pin's net and the SRAM::

  [INFO DRT-0199]   Number of violations = 1600.
  Viol/Layer          M1     M2     M3     M4     M5     M6
  Corner Spacing       0      0      0    144      0      0
  eolKeepOut           0      0      0      8      0      0
  EOL                  0      0      0     96      0      0
  Metal Spacing        0      0      0    604      0      0
  Open                 1      2      2      2      2      3
  Short                0      0      0    736      0      0

  violation type: Short
          srcs: net:_08177_ inst:g_bank\[0\].u_bank.u_sram.u_macro
          bbox = (25.6690, 22.5120) - (25.7530, 22.5360) on Layer M4

The 12 wiring faults (an open, two ties and nine dead ends) all lie on
``_08216_``, the gated clock of bank 7. With every net routed, the turned
layout kept the 736 shorts and the M4 spacing markers but had no wiring
fault.

The placed design found access for all pins and routed its SRAM pin nets
with no marker on them::

  #scanned instances     = 55444
  #unique  instances     = 661
  #access points         = 23496
  #stdCellPinNoAp        = 0
  [INFO DRT-0199]   Number of violations = 3168.
  Viol/Layer          M5
  Rect Only         3168

The 3,168 markers are on VSS at M5 over the SRAMs, where the router finds an
obstruction on the tracks, and none touches an SRAM pin net. The route
stage's log shows the same count. They are a matter for the power grid and
are not looked at here.

The global route of the placed design ends over the adjusted capacity on
1,298 gcell edges, by 1,416 tracks in all, mostly on M6. None of these edges
is over its full capacity. The turned layout's global route ends with no
overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
  M2            10488103        111377            1.06%             1 /  0 / 58
  M4             8810019        222766            2.53%             1 /  0 / 29
  M6             5016548        202473            4.04%             2 /  0 / 1329
  Total         50570037       1184018            2.34%             4 /  0 / 1416

Cause
-----

On a turned SRAM the pin edge runs east to west. M4 is horizontal and
right-way-only, so no M4 wire can cross that edge into a pin, and an M4 wire
along the edge lies inside the SRAM's M4 obstruction. That leaves a via from
M3 or M5. The M4 pad of VIA34 is 40 nm long and that of VIA45 46 nm, against
a 24 nm pin, so either pad reaches into the obstruction. The shorts the
router left are 24 nm wide and 83 or 84 nm long, about the length that the M4
minimum area of 0.002 um2 needs at that width. Putting every pin on the M4 and
M5 tracks did not help.

On the upright SRAMs the pin edge runs north to south, and a plain M4 wire
enters each pin across it from the channel. Bank 7's ``rd_out[3]``, for one,
is reached by an M4 wire of 1.7 um that ends at the pin's centre.

Conclusion
----------

The turned orientation fails as the review says. No SRAM pin has an access
point, and routing leaves an M4 short at each of the 736 pins. The upright
layout gives access to every pin. All 736 SRAM pin nets route with no marker,
alone or with every other net.

Not checked
-----------

- The turned layout has no power grid, scan swap, timing repair or reserved
  tracks, and it was placed without timing. It has one arrangement of the
  SRAMs, with the pins facing a central channel.
- The placed design is before the clock tree, so the SRAM clock pins are on
  the gated clock nets of 192 pins. The routed design after clock tree and
  repair was not checked here.
- Both runs used the depth-12 build, as above.
- The access figures come from one router and were not checked against
  another.
