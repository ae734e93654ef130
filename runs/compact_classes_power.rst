Timing by path class and power by item of the compact part
==========================================================

The project's reports on cp-c, the layout of release 3.0, after ``make signoff`` on it: ``make
path-classes`` (one timer session a corner on the hand-off SPEF of that corner, mode ``func``),
``make power-items`` (the sign-off's power at SS split by item) and ``make final-report`` (power
per corner with the sign-off's activity). Against the sign-off's tables, the classes that end at
registers and SRAM pins agree within 1.1 ps at every corner, but the tone SRAM write (up to
9.8 ps below, the router's allowance for inputs that share a net), and the classes that end at
output ports read 11.7 to 31.6 ps below the sign-off, since the project's timer takes the port
delays' reference register at its early arrival for setup and its late one for hold (run record
*Timing of route-5 by path class*, which found the same on route-5).

Worst slack by class
--------------------

Excerpt of ``build/checks/3.0/path_classes.txt``::

    Worst slack (ps)
    class                             setup SS       TT       FF   hold SS       TT       FF
    register to register, clk             75.3    325.2    457.7      39.3     25.0     15.0
    register to register, pclk          9325.4   9527.7   9640.8      53.9     31.9     21.1
    register to scan input (SI)          697.7    778.0    824.4      33.1     20.7     13.2
    tone input to registers              128.5    243.5    307.6      86.5     55.7     35.8
    channel input to registers           190.8    278.4    321.8      72.3     45.9     29.7
    tone_out_ready to registers          229.3    334.4    389.8      56.9     40.0     26.8
    APB input to registers              5278.2   5492.6   5612.6      48.4     32.5     22.7
    scan input to registers              370.7    430.6    459.6      45.6     29.8     22.4
    input to output                     1456.4   1596.6   1674.4      82.0     55.3     39.9
    registers to tone output             157.3    275.5    340.9      55.2     35.3     22.0
    registers to tone_in_ready           136.5    247.1    307.6      98.8     68.4     49.3
    registers to chan_in_ready           173.1    256.6    301.6      76.7     53.3     37.8
    registers to APB output             5418.5   5584.7   5678.0      61.3     40.0     26.1
    registers to scan output             401.2    451.0    477.7      64.3     43.6     29.8
    tone SRAM read                       495.0    552.3    586.1     138.5    157.4    168.0
    channel store read                   706.2    713.9    715.8     102.1    125.5    139.5
    tone SRAM write                      223.5    439.2    562.3      86.0     41.3     15.7
    channel store write                  216.7    426.2    543.8     116.5     65.3     33.5
    clock-gate enables                   166.6    406.7    542.6     113.6     78.1     56.4
    SRAM clock-gate enables              163.2    397.2    532.9     253.4    167.6    116.2
    crossing bound, clk to pclk          884.1    921.1    940.7         -        -        -
    crossing bound, pclk to clk          857.3    903.2    927.7         -        -        -
    crossing bound, reset pins           939.6    958.2    967.9         -        -        -
      - no hold check, false path in the constraints (cross_clk_pclk hold, cross_pclk_clk hold, cross_reset hold)
    

Against release 1.3 (lp-2), setup at SS is 5.4 ps less between ``clk`` registers (75.3 ps, in lane
1's rebuild arithmetic) and 12.5 ps less on the SRAM clock-gate enables (163.2 ps against
175.7 ps), and hold at FF is 0.6 ps less on the scan paths (13.2 ps).

Power by item at SS
-------------------

Excerpt of ``build/checks/3.0/power_items.tsv``, which adds up to the sign-off's 57.861 mW::

    item	mw	instances	description
    sram_fixed	38.000	7	SRAMs, fixed power of the specification
    sram_clock_pins	4.898	7	SRAM clock pins
    sram_leakage_data	0.972	7	SRAM leakage and data pins
    clock_network	2.646	787	standard cells: clock network
    flip_flops	5.526	7783	standard cells: flip-flops
    hold_buffers	0.647	6985	standard cells: hold buffers
    combinational	4.583	27579	standard cells: other combinational
    leakage	0.589	43134	standard cells: leakage
    total	57.861	94247	block

Power per corner
----------------

Excerpt of ``build/checks/3.0/final_report.txt``, the sign-off's activity of the sustained
workload at each corner (the SRAMs' Liberty power from their typical view at every corner, and
the specified SRAM power the same at every corner)::

    Power per corner (mW), the sign-off's activity of the sustained workload
    corner         SRAMs  std cells  internal  switching  leakage  specified    total
    SS             43.87      13.99     13.44       4.93     1.49      38.00    57.86
    TT             43.87      16.32     14.88       6.34     0.97      38.00    60.19
    FF             43.87      21.40     18.14       8.19     0.94      38.00    65.27
    SS sign-off    43.87      13.99     13.44       4.93     1.49      38.00    57.86

Against release 1.3, the block takes 0.01 mW more at SS and 0.05 and 0.09 mW less at TT and FF.
The clock network takes 2.65 mW (2.73), hold buffers 0.65 mW (0.69), flip-flops 5.53 mW (5.45)
and other logic 4.58 mW (4.55); the SRAM items are the same, since the workload's enabled edges
are.
