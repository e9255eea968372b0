Hold delay cells of release 2.0, by path
========================================

Release 2.0 holds 7,725 hold delay cells (HB1xp67, HB2xp67, HB3xp67 and
HB4xp67) against 1,220 in release 1.2, which put its cell count above the
plan's 34,000 to 36,000. ``make hold-cells`` (scripts/hold_cells.tcl, in
the open OpenROAD) follows each chain of delay cells and buffers from the
cell that drives it to the pins that it feeds, and counts the cells under
the driver's and the loads' unit and pin. A flop is marked gated when a
clock gate drives its clock pin, directly or through the tree's buffers;
in release 1.2 only the RTL's per-bank gates on the pipes exist. Both runs
read the final DEFs of the release 2.0 run at ff37991 (build/gated, md5
7ea9c4bb, and build/eco2/flow, md5 0eb56c3a, equal to the 1.2 release run's)
at 045e215.

Release 2.0 (the first rows of the report)::

    hold delay cells in .../gated/10_final.def: 7725, in 7450 chains, counted 7725
    shift paths from one gated flop to another: under the same gate 2330 chains, 2330 cells; under another gate 3981 chains, 4107 cells

      cells  chains    max  driver unit, pin -> load unit, pin
       3439    3383      4  bank.u_queue gated.QN -> bank.u_queue gated.SI
       1597    1586      2  u_response gated.QN -> u_response gated.SI
        859     852      2  bank.u_pipe gated.QN -> bank.u_pipe gated.SI
        440     393      2  u_spill gated.QN -> u_spill gated.SI
        109     109      1  top logic -> bank.u_sram sram.wd
        103      68      3  top logic -> u_ingress free.D
        103     103      1  u_errlog free.QN -> u_errlog free.SI
         76      60      2  top logic -> bank.u_sram sram.addr

Release 1.2::

    hold delay cells in .../eco2/flow/10_final.def: 1220, in 956 chains, counted 1220
    shift paths from one gated flop to another: under the same gate 10 chains, 10 cells; under another gate 120 chains, 163 cells

      cells  chains    max  driver unit, pin -> load unit, pin
        353     275      4  bank.u_queue free.QN -> bank.u_queue free.SI
        173     130      3  bank.u_pipe gated.QN -> bank.u_pipe gated.SI
        130     108      2  u_response free.QN -> u_response free.SI
        105     105      1  top logic -> bank.u_sram sram.wd
        104      66      3  top logic -> u_ingress free.D

What it shows
-------------

- 7,398 of the 7,725 cells (1.2: 922 of 1,220) pad scan shift paths, from a
  flop's QN to the next flop's SI. The functional paths took about as many
  as in release 1.2: SRAM write data 109 (105), SRAM address 76 (47),
  ingress registers 103 (104).
- 6,335 cells pad shift hops between gated storage flops of one unit (bank
  queues 3,439, response 1,597, spill 440) and the bank pipes (859, on the
  RTL's gates). In release 1.2 the same storage flops were on the free
  clock and their shift hops took 512 cells.
- Of the one-to-one shift hops between two gated flops, 2,330 cells lie on
  hops under the same gate, where the two clock pins share a leaf net, and
  4,107 on hops between two gates. The scan chains are stitched by place,
  across the gate groups.

Reading, not measured: release 2.0 repairs hold with 20 ps of margin before
detailed routing (gated.mk, 86c4b0a), where the 1.x builds used 10 ps. A
direct QN to SI hop under one gate has little skew, so its cell is most
likely owed to the margin; a hop between two gates also meets the skew
between them. The slack these hops would have without their cells was not
timed. Two changes that the next build could judge at placement: repair
shift hops with the 10 ps margin of the functional paths, or order each
chain by gate group so that fewer hops cross gates.
