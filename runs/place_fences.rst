Placement: where the bank logic goes
=====================================

The first placement of the full design (the working tree just before commit
62ddaeb, depth 12) let the placer put every cell freely. Timing met (+92 ps at SS in func), but the
picture showed the bank pipelines pulled towards the hub. Bank 0's pipeline
ended about 110 um from its SRAM, and the channel of banks 6 and 7 was empty.
That placement would have put the SRAM read and write paths across the SRAMs.

The second run fenced each whole bank (queue and pipeline) into its channel
between the facing SRAMs. It missed by 253 ps. Of the failing paths, 523 ran
from the ingress register at the hub to the bank queues, because the decode,
the transport of 100 to 170 um and the queue write then share one cycle.

The flow now fences only the pipelines, which the plan places in the
channels, and the register block at the west end. The queues and the hub
units are placed freely and settle near the hub, so the transport lands on
the queue-to-SRAM path, which has a whole cycle from the queue head to the
SRAM pins. The fences are removed before the placed database is saved, so
the later stages are free to move repair and clock buffers.

============================  ===========  ==============================
run                           func slack   note
============================  ===========  ==============================
free placement                +92 ps       pipelines far from their SRAMs
whole banks fenced            -253 ps      ingress to queue over 170 um
pipelines fenced (the flow)   +73.5 ps     shift +682.8 ps
============================  ===========  ==============================

The channels are 10.8 um wide, set by the pipeline cell area of a bank pair
(about 283 um2, 10.3 um at the core's local density) and raised to hold one
M9 strap of each supply. The hub gets 127 um.

Worst placed paths of the kept run: in func the ``spill_ready`` input (550 ps
of input delay) into the spill output register, in shift a crossing under
its 1 ns bound. Hold was not looked at in this run.
