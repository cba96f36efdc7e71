flat-timing-3: the engine of engine-route-4 timed flat
======================================================

The top of engine-route-4 was timed flat with the partition of lane-route-4
in its eight places, as in flat-timing-1. Every check passes (64 of 64), so
signoff/pending holds no flat timing row.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS func
     - SS shift
     - FF func
     - FF shift
   * - Setup WNS, whole design
     - +7.1 ps
     - +122.8 ps
     - +178.1 ps
     - +394.9 ps
   * - Hold WNS, whole design
     - +23.7 ps
     - +29.8 ps
     - +3.8 ps
     - +7.5 ps
   * - Setup into partitions / out of them
     - +21.2 / +7.1 ps
     - +4348.6 / +122.8 ps
     - +221.9 / +202.9 ps
     - +4663.3 / +558.1 ps
   * - Hold into partitions / out of them
     - +38.9 / +59.6 ps
     - +148.2 / +5173.3 ps
     - +9.4 / +17.7 ps
     - +62.3 / +5066.3 ps
   * - Chain links between partitions (48), setup / hold
     - not timed
     - +4348.6 / +5173.3 ps
     - not timed
     - +4663.3 / +5066.3 ps
   * - Clock-gate enables (9), setup / hold
     - +126.8 / +256.2 ps
     - +9486.8 / +256.2 ps
     - +367.9 / +134.7 ps
     - +9727.9 / +134.7 ps
   * - pipe_clk skew over 46,899 registers
     - 33.4 ps
     - 33.4 ps
     - 40.7 ps
     - 40.7 ps
   * - pipe_clk insertion
     - 522.4 ps
     - 522.4 ps
     - 329.8 ps
     - 329.8 ps

Between flat-timing-2 and this run the shift mode's hold from ``scan_in[20]``
went from -35.8 ps to a pass: the stitched input buffer is kept, and the
functional constraints keep hold on the spine's chains (engine-route-4). The
worst hold of the whole design at FF, +3.8 ps from ``ahb_haddr[7]``, equals
the top's own report. The worst flat setup at SS, +7.1 ps, ends at a slice
output of a partition. The top's own report, which times the partitions by
their views, reads +3.3 ps at SS. The paths behind the two figures were not
compared.
