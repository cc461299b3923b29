Top-level trial placement
=========================

The top level was synthesized with the partition and the SRAMs as black boxes,
floorplanned, given its grid and placed, with the partition's placed views
(abstract and Liberty at ss and ff) standing for the four instances. The run
was made from a clean clone at commit fb26ffb with ``make correlator-check
correlator-check-negative`` and took 7 min 51 s, partition included. It was
repeated at 7d79cab after the channel fix described at the end (5 min 31 s from
the partition's views on).

Placement needed three changes to the stock order of commands before it
converged, each found from the tool's own messages:

* Global placement counted the soft blockages over the SRAM channels as fixed
  area inside each fence and diverged (GPL-0305). The blockages are set aside
  for global placement and put back for repair and legalization.
* Detailed placement stopped in its padding check when fences and the tie
  cell padding were both present. The first legalization runs without
  padding, then the fences are removed and the last one uses the padding.
* Repair put buffers across the SRAMs, so legalization moved cells up to
  275.6 um and a second repair round follows it.

The flow's SDC leaves ``test_mode`` and ``scan_enable`` free so that repair
buffers the scan enable. Timed that way on the 12.475 ns clock, the scan
enable paths miss by up to 7 ns, which is why the stage line reads::

    stage 4_place: 11263 cells, 144497 um2, 4.7% utilization, WNS -7.013 ns, TNS -2741.92 ns
    functional mode: WNS 0.028 ns, TNS 0.00 ns

In functional mode (``test_mode`` and ``scan_enable`` at 0) every path meets.
The scan enable is timed for real in shift mode at 40 ns, and its tree is
work for the clock tree stage.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 2,919.2 x 1,117.9 um, 2.61:1
   * - channels between partitions
     - 39.68 um
   * - top's own cells, synthesized / placed
     - 8,220 / 11,263
   * - placed cells with four partitions (taps aside)
     - 76,267
   * - utilization, south strip / band / north strip
     - 40.2% / 44.0% / 5.4%
   * - utilization of the whole placed area
     - 33.5%
   * - setup WNS / TNS, functional mode
     - +0.028 / 0 ns

The floorplan check passed on both placed databases, and its negative case
(``u_slice2`` flipped to MX) failed on orientation as it should.

Two targets are missed. The top's utilization is 33.5% against 44%, because
the north strip must be at least 40 um high for the AXI pins and the SRAMs'
port-1 ties, and only the control registers live there (5.4%). The outline is
2.61:1, not 2:1: the SRAM row and the partition row set the width, and the
utilization targets the height. Not checked here: hold, the clock tree,
routing and IR drop.

The first run at fb26ffb placed the partitions 40.14 um apart, because the
partition step was rounded up to the met2 pitch, and the floorplan check only
asked for at least 40 um. The specification allows at most 40 um, so the step
is now rounded down (39.68 um) and the check holds the channels to at most the
nominal width. Figures above are from the run at 7d79cab. At fb26ffb the die
was 2,920.5 um wide and functional WNS +0.030 ns.
