Resynthesis trials of release 1.5
=================================

Run 31 found that the patched RTL, synthesized by the released script, does
not give release 1.1's cells in the units that the patch leaves alone, and
that a change of the ID constant alone moves several hundred cells. This run
looks for the cause and for what would keep those units.

``make IMPL=minhits report-minhits-resynthesis`` at commit b6ac6c9, in the
working folder, took 3 min 22 s. Since ``tools/tools.mk`` had gained the
trials' command, make first ran the patched synthesis and every stage of the
1.1 layout again; both came out byte for byte as in record 32 (``cmp`` of
``synth.v`` and ``final.def`` against run 32's clone).
Every trial runs the released synthesis script unchanged, through a wrapper
that only adds writing or following the run's operator choices and the
units' border times (*Tools*, section "Resynthesis trials"). The report is
``build/redondela_tv_minhits/reports/resynthesis.txt``::

  released script through the trial wrapper: netlist byte for byte release 1.1's
  id_like: Note: [FLOW-063] 86 of 86 operators are built as the file of -like tells
  patched_like: Note: [FLOW-063] 84 of 87 operators are built as the file of -like tells
  units_borders: Note: [FLOW-113] modules that keep the times at their borders: 9; those of reg_file and 1 more are new, as ports or places differ

  Flat netlists against release 1.1's

  trial                                          cells  sum |diff| by type
  release 1.1 (reference)                        40715                   0
  ID constant only                               40713                 674
  ID constant only, 1.1's choices                40713                 674
  patched RTL (files.synth)                      40797                1354
  patched RTL, 1.1's choices                     40918                1591

  Units form: cells of each module, and whether its text equals release 1.1's units build

  module             1.1 |                          patched |           patched, 1.1's borders
  apb_bridge         318 |     318                same text |     318                same text
  reg_file          1635 |    1770                  differs |    1770                  differs
  time_walk          938 |     932                  differs |     938                same text
  frame_store       3552 |    3565                  differs |    3552                same text
  hit_ingress        219 |     221                  differs |     219                same text
  hit_convert       2237 |    2239                  differs |    2237                same text
  centroid_div       515 |     515                same text |     515                same text
  moment_unit       9469 |    9486                  differs |    9469                same text
  eigen_solver     20619 |   20630                  differs |   20619                same text
  track_egress      1036 |    1062                  differs |    1062                  differs
  bypass_pipe        240 |     240                same text |     240                same text
  redondela_tv        34 |      46                  differs |      41                  differs

The sum of count differences by cell type is a lower bound of the cells that
changed, since the logic cells of a flat netlist carry no names from run to
run.

Findings
--------

* Not a lack of repeatability: the released script gives release 1.1's
  netlist byte for byte from the released RTL (the report's first line, a
  ``cmp`` in the target), as records 29 and 32 also showed for the whole flow.
* Not the building of operators: with every operator built as release 1.1's
  run built it (86 of 86 for the ID change, 84 of 87 for the patch, the three
  others being the patch's own), the flat netlists move as much or more.
  The ID change alone gives the same netlist with and without 1.1's choices.
* The cause is the flat build: the synthesis optimises and maps the logic of
  the whole block as one, so any change of logic, even a constant of the read
  mux, moves its choices across the block.
* Units kept apart, each with release 1.1's border times held
  (``synthesize -borders``), come out character for character as release
  1.1's units build in all eight units that the patch leaves alone. Without
  the held border times, six of them are built again, as the patch moves the
  times at their borders (run 31).
* The released script builds flat for a reason that the units form shows: by
  synthesis's estimate the units form misses the 7.27 ns clock by 0.48 ns
  (``FLOW-040``), on a path from ``u_reg_file/cfg_drift[10]`` into the time-walk
  product of ``u_hit_convert`` that crosses two unit borders without a
  register, where the flat build meets the clock with 0.06 ns to spare.

What follows
------------

The cure works only where the released layout was itself built from units:
release 1.1's layout comes from the flat netlist, so no resynthesis of the
patched RTL can give its cells, and a units-built 1.1 would be a new layout,
which release 1.5 is not allowed to be (every 1.1 cell keeps its place). The
ECO therefore stays as built: its cells are made by query on the 1.1
database, not copied from the resynthesized netlist, and the resynthesized
netlist proves equal to the ECO layout register by register (run 31, run 32).
For a later full implementation that is to take functional ECOs, the script
would build the units apart, write their border times at each release and
keep them in the ECO's run; the crossing from the DRIFT register into the
time-walk product would first need a register at a unit border, which is an
RTL change. This stays open as E4 in the design review.

Check of the comparison on a bad input: ``eco/minhits/resynthesis.py`` with a
missing netlist ends ``ERROR /nonexistent: [Errno 2] No such file or
directory`` with exit 2.
