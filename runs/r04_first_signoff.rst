R4: first full sign-off run
===========================

Commit 4cc4308 was built from a clean clone (``make final``) and the sign-off
command ran in full on it: 17.5 minutes on 8 cores.

* Routed with 0 router violations and 0 global-route overflow; the layout
  tool's own timing gave setup +20.2 ps at SS and hold +9.8 ps at FF.
* Sign-off passed 23 checks, slack among them (42 of 42 items, every mode and
  corner), drc, lvs, routing, equiv, rtl and crossings.
* It failed gatesim, power, ir, electrical and record.

::

   FAIL  gatesim      2 of 18 items passed
         fail synth/test=workload: ... res_valid 0 expected 1, captured pixel (0, 0)
   ERROR power        the workload test=workload fails on the final netlist
   FAIL  electrical   fail port_buffers: 119 ports meet logic with no buffer or pad between
   ERROR record       runs/signoff.csv has no row for ddc_slice

Gate-level runs failed at the first pixel of every run, in the synthesized
netlist as well as the routed one, while the same netlist passed in the
four-state simulator. Registers of stream control never left their reset
values. The bench's class drove the input pins through an interface, and in
the simulator that sign-off uses such a write did not re-evaluate the
netlist's gates behind the pins, so they stayed stale. The RTL had hidden this
since its input registers sample the pins directly. The bench now copies every
input from the interface in module code after each driving edge; gatesim then
passed 18 of 18 on the same netlists. Power and IR drop depended on the same
run.

The port buffers were missing because placement buffered no port. Placement
now runs ``buffer_ports`` on every switching input and output.

=================  ==========  ==========
Check              R4          After fix
=================  ==========  ==========
gatesim            2 of 18     18 of 18
electrical         12 of 13    see R5
power, ir          error       see R5
=================  ==========  ==========
