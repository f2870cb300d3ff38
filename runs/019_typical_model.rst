Run 019: a typical-corner timing model of the release 1.2 layout
================================================================

Flow commit dc607d5 on the layout of run 018 (release 1.2), in the working checkout. The layout is not
rebuilt: only the hand-off views and their read-back change.

Why
---

The hand-off views held Liberty and SPEF at the slow and fast corners only, and the README listed the
missing typical corner as a weakness. A chip's typical power and timing estimates want the block at the
same corner.

What changed
------------

flow/handoff.tcl writes a third view in a session that loads the typical corner alone (1.20 V, 25 C, the
kit's typical views of the cells and SRAMs, flow/peahen_cmp/typical.tcl), with the extracted RC at 1.0.
Each corner's view is written in a session of its own, so no view takes another corner's delays.
``make model-readback`` reads the typical model back like the other two. Its first run at the typical
corner failed, as the check should on differences that the known list did not yet name::

   typ: 226 ports, 321 slacks compared, 295 within 20 ps, 1 listed, 131 untimed and listed
   typ: ctl_phase setup: netlist 3.1337, model 3.0147, -0.1190 ns
   typ: scan_out[0] hold: netlist 0.19, model 0.0985, -0.0915 ns
   ...

(exit code 1, 25 differences beyond 20 ps: ctl_phase, three scan inputs and the 20 scan outputs). They are
the classes that the list already names at slow and fast, with the same cause: the budget refers to a
register on the block's clock tree, whose shared derate the netlist credits and the model cannot. The
list now has typical entries for them, with bounds between the slow and fast ones (ctl_phase 0.150 ns,
scan_in hold 0.060 ns, scan_out hold 0.120 ns).

Results
-------

``make handoff-views HANDOFF_RUN=019`` took 354 s. The slow and fast Liberty models (52d5749533f2,
9b26378da31b), the LEF and the netlist are byte-identical to run 018's. ``make model-readback``::

   slow: 226 ports, 321 slacks compared, 295 within 20 ps, 26 listed, 131 untimed and listed
   typ: 226 ports, 321 slacks compared, 295 within 20 ps, 26 listed, 131 untimed and listed
   fast: 226 ports, 321 slacks compared, 296 within 20 ps, 25 listed, 131 untimed and listed

The largest unlisted difference at the typical corner is 16.5 ps (s_axil_wvalid hold). The integration
notes give the listed differences at each corner.

``make ci`` passed from a fresh clone of commit 765a875, which holds this change, with an empty HOME:
8 of 8 steps in 6 minutes 34 seconds.

Not checked
-----------

Sign-off does not time the typical corner, so the typical model is read back against the project's own
timing of the hand-off netlist only. The typical views of the kit are used as delivered.
