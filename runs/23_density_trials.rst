Local density at the tree stage: tree buffer sizes and placement padding
========================================================================

The plan keeps local density under 70% in the spine and around the banned cells, so that the
kit update has room to replace them. Run 83 (``make signoff`` from an empty build folder at
commit 40db3f4) gives, as run 69 did, 16 bins over 70% after placement and 217 after the tree
stage. Runs 87 to 93 are trials of the tree stage, each on a copy of run 83's folder, with the
stages before the tree (or before global placement, where placement changed) taken from it.
They are judged by ``scripts/density_report.py`` and by ``scripts/insertion_delay.tcl`` on the
tree stage's database, whose parasitics are estimated from placement. None of them was routed,
and their flow changes are not in the repository: the changes are described below.

Cause
-----

The densest bins after the tree hold flops at 45 to 55% of their row area, other logic at 15 to
25%, and clock buffers at 20 to 36% (probe of run 83's tree stage)::

    x um  y um  dens   flop  logic  buf/inv  clkbuf  dummy  hold
    1800  1150  97.5   45.5   11.1      5.8    32.0    2.4   0.7
    1150   150  97.5   50.1    8.5      2.0    36.3    0.7   0.0
    1200  1250  97.4   55.5    6.6      4.1    30.3    0.9   0.0

Every tree buffer is a ``sg13g2_buf_16`` (45.4 um\ :sup:`2`), also the last buffer above the
flops, which drives 4 to 8 of them within the 50 um cluster diameter. Below the 222 clock gates
lie 97,909 um\ :sup:`2` of run 83's 147,567 um\ :sup:`2` of clock cells. For a few sinks the
tree builder still draws a binary tree: each decision slot of 18 flops gets a root buffer and
four leaf buffers. The bin at (1150, 150) um holds 25 clock buffers, most of them those of
channel 2's eight decision slots. The placement itself packs flops tighter than other cells,
because the global placer's padding of one site on each side adds 6% to a flop and 40 to 50%
to a small gate, and the placer spreads padded area.

Trials
------

=====  ================================================================  ======  =====  ======  =============  ============
run    change from run 83's flow                                         over    spine  around  insertion      clock cells
                                                                         70%                    max / mean ns  um\ :sup:`2`
=====  ================================================================  ======  =====  ======  =============  ============
83     none (tree stage of the full build)                               217     52     165     2.056 / 1.892  147,567
87     leaf clusters on ``sg13g2_buf_8``, no dummy loads                 191     46     145     2.055 / 1.896  120,135
88     87, and every buffer that drives only sinks sized to buf_8       148     39     109     2.055 / 1.880  83,208
89     87, and every buffer that drives only sinks sized to buf_4       110     27     83      2.155 / 1.935  62,007
90     87, with global placement unpadded (target density 0.60)          135     28     107     2.291 / 2.078  120,188
91     88, unpadded placement, placer overflow target 0.05               81      13     68      2.196 / 1.989  83,036
92     89, unpadded placement, overflow 0.05, buffers that drive only    43      6      37      2.204 / 2.039  53,648
       buf_4 leaves sized to buf_8
93     89, unpadded placement, overflow 0.05, buffers of small gated     47      6      41      2.230 / 2.042  61,762
       branches removed where the buffer above can take their loads
=====  ================================================================  ======  =====  ======  =============  ============

The insertion figures come from placement estimates, which the routed layout of run 69
exceeded by about 0.5 ns. The tree stage's own setup and hold repair ended with both slacks
positive in every trial. Run 91 used 3 threads, the other trials 4 and run 83 8; run 88 gave
the same figures at 3 and 4 threads.

Smaller leaves are nearly free down to ``sg13g2_buf_8`` (run 88: 69 bins fewer, no later
arrival), and ``sg13g2_buf_4`` takes a further 38 bins but is slow at the slow corner: a leaf of
7 loads takes 0.276 ns against 0.139 ns for ``sg13g2_buf_16``, which moved the latest sink by
0.1 ns. The unpadded placement spreads the flops evenly and halves the spine bins over, but the
tree builder then balances the register tree with 60 to 64 delay buffers instead of 49, and
the mean and the latest sink arrive 0.11 to 0.24 ns later. On the path to the latest sink of
run 91 (``u_scheme_select.balance[5]`` of channel 0) five delay buffers stand between the root
and the register tree, against four in run 83, and its gated sinks arrive 0.4 ns earlier than
that register. The routed repair bypasses such buffers only where every sink below them is
later than 2.55 ns, and no trial was taken that far. Removing the extra level of the small gated branches
(run 93, 164 buffers) did not move the latest sink, which lies on the register tree.

Outcome
-------

No trial brings the density under 70% everywhere. The best (run 92, 43 bins) costs about
0.15 ns of insertion at the tree stage, which would take the frozen design past the plan's
2.55 ns and the ECO (0.12 ns later than the frozen design in run 79) close to the 2.7 ns
target. Run 88's leaf sizing alone costs no insertion and removes a third of the bins over.
With run 77, these are the different attempts on the density that the plan asks for before a
miss is listed with its best figure. The remaining cause is the area: flops take 764,000
um\ :sup:`2` of the 2.4 mm\ :sup:`2` left to standard cells, and after the tree the spine's mean density is
59 to 63% against the 70% bar, so every bin must stay within about 10% of the mean. Not tried:
a placement that reserves room for the tree without delaying it (for example keeping the
padding for small cells and building the gated branches' balance into the tree builder's
targets), and routing of any trial.
