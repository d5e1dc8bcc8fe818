Top sign-off 2: layout clean, configuration and tile view open
==============================================================

The second whole run of the top, after the fixes of run 1, passed 23 checks,
among them crossings, drc, lvs, ir, clocks and electrical. Seven failed:

- equiv and rtl, macros: tile 0's 16 scan inputs, as in run 1.
- structure: ``[[allow]]`` named ``scan_in[16]``, which the stitched ``hclk``
  chain reads.
- routing: 528 M5 shorts against the tiles' abstract, which the configuration
  still named uncut.
- slack: ``min_period/func/SS`` -0.8 ps at the tile clock pins, and shift
  setup -1.77 ns on the reset pins' bypass paths.
- levels: the tile's passing run was older than the reset synchroniser change.
- record: no row for the top.

Figures from the run: setup +92.9 ps (``clk``) and +1,075 ps (``hclk``) at
SS, hold +9.9 ps functional and +9.6 ps in shift, static drop VDD 1.09% and
VSS 1.64%, tile clock pins 300.5 to 307.8 ps at SS.

The allow entry was cut to the AHB inputs, the configuration now names the
tile abstract cut to its outline, the reset pins' bound in shift counts the
tester's delay, and the tile was signed off again. A partial run of slack,
routing and macros on the result then passed routing and macros and failed
only ``min_period/func/SS``.
