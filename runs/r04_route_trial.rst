Run r04: first global route at span 6
=====================================

The run r02 database went on through the stock clock tree and global routing
(ORFS ``finish``, 6 threads). Global routing stopped with congestion:

::

  Layer    Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
  Metal2     175088   104319      59.58%       0 /  3 / 1014
  Metal3     338465   201237      59.46%       4 /  0 / 1528
  Metal4     437524    83444      19.07%       0 /  3 / 494
  Metal5     566676    99185      17.50%       5 /  0 / 830
  Total     1517753   488185      32.16%       9 /  6 / 3866
  [ERROR GRT-0116] Global routing finished with congestion.

Of the 3,313 congested gcells in the report, 3,173 have a horizontal capacity of
zero, and they lie over and beside the four symbol banks (x 450 to 1350 um,
y 900 to 1400 um). The SRAMs obstruct Metal1 to Metal4, so Metal5 is the only
horizontal layer over them, and the macro grid puts a 2 um Metal5 strap every
20 um there. Metal4 and Metal5 elsewhere are less than a fifth used.

After the stock tree the worst setup slack was -1.31 ns, with insertion delays of
up to 3.0 ns, as run r03 predicted. The strap pitch over the banks, the bank channel
mouths and the layer adjustments are the levers for the next run; no detailed
routing was started.
