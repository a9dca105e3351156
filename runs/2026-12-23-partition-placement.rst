Partition placement at 943 ps
=============================

These runs took the partition from synthesis to detailed placement with the
project's own stages (``make partition-place``, four threads) and timed it at
SS with 5% OCV, 10% on the SRAMs, 30 ps of setup uncertainty, scan flops,
clock gates and ideal clocks. The goal was a placed WNS within about 5% of
the period, no worse than about -47 ps.

The first run, at L = 8, ended at -61.4 ps and -7,694 ps TNS. All 145 failing
endpoints started at the input port ``relay_out_ready``::

    Startpoint: relay_out_ready (input port clocked by clk_core)
    Endpoint: relay_out_data[*] of the east stream slice    -61.4 slack (VIOLATED)

The register slice selected its output data with ``output_load && skid_valid``,
so the ready port reached every one of about 146 data pins through two NORs, a
buffer tree and a mux. The slice now loads its output register on
``output_load`` and selects between the skid and the input by the skid flag
alone, so the port reaches only the load enable, the clock gate and the
control flops. With L = 6 this gave -25.6 ps, still on the same port, now into
the clock gate's enable and the reset-clear tag flops.

The ready ports had been given the same 566 ps outside delay as data. A ready
output leaves straight from a flop and needs far less than 377 ps inside, so
it now takes 700 ps of outside delay and the ready input that faces it 400 ps,
which leaves 543 ps inside. The paths went to -21.3 ps, the DFT's phase select
into an adder (``u_spatial_dft.level1_valid_q`` to ``even_imag_q``).

The floorplan then turned out to size the core at 50.7% and to set no macro
halo at all: a Tcl error inside the Python stage was returned as text and
never raised. The height is now fixed first in groups of eight rows, halos
are made through OpenDB and every Tcl call is checked. With that, and with the
drop markers of R9, the last run placed at +21.2 ps and 0 TNS.

============================== ========= ========= ======= =============
run                            WNS (ps)  TNS (ps)  cells   utilization
============================== ========= ========= ======= =============
L = 8, first                   -61.4     -7,694    51,168  55.1%
L = 6, slice select            -25.6     -257.5    49,995  54.5%
ready budgets                  -21.3     -54.3     49,998  54.5%
drop markers, floorplan fixed  +21.2     0         49,420  56.4%
============================== ========= ========= ======= =============

Utilization is standard-cell area over the core that macros leave free after
placement; the floorplan sizes it to 53.0%. What was not run: clock tree
synthesis, timing repair after it, hold at FF, global and detailed routing.
Scan chains are not stitched, so each scan flop still has a tie cell on its
scan inputs, about 7,100 cells of the placed count.
