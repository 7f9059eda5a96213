R1: first synthesis of the full slice
=====================================

The whole slice, with ``KERNEL_SIZE`` at 7 and all four macros, was
synthesized at 909 ps against the SS libraries of RVT, LVT and SLVT cells.

* 24,152 cells, of which 4,118 registers, 56 clock gates and 4 macros.
* 2,251 SLVT cells (9.3%).
* Synthesis's own timing report, with ideal clocks and no buffering of a
  fan-out-21 net, gave -97.3 ps from ``u_aligner.weight_x_t[4]`` to
  ``u_aligner.horizontal_up_t_s6[13]``. Its estimate with layout effects met
  the clock with 4 ps to spare, with the worst path from the coefficient
  registers into the renderer's carry-save register.

The specification planned about 50,000 placed cells. ``KERNEL_SIZE`` can only
lower the count (5 drops eight of the twenty multipliers), and 9 needs a
four-pixel apron and two more macros, which the stream format and the plan do
not have. We kept 7, the planned extent. The slice is about half the planned
size because the renderer's twenty products share one pre-add tree and were
built as Booth rows into one carry-save tree per channel (about 13,500 cells
for the renderer, against 20,000 planned), and the aligner needs no
multipliers at all. We neither pad the design nor cut its function, so the
count stands as it is. The outline was sized from this area (see the
floorplan notes).
