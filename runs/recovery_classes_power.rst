Register file, path classes and power of release 3.1
=====================================================

The project's reports on rc-7, the layout of release 3.1, after ``make signoff`` on it in a clean
clone of ``310dc04``: ``make regfile-report``, ``make path-classes`` (one timer session a corner on
the hand-off SPEF of that corner, mode ``func``), ``make power-items`` (the sign-off's power at SS
split by item) and ``make final-report`` (power per corner with the sign-off's activity). Against
the sign-off's tables, the classes that end at registers and SRAM pins agree within 1 ps at every
corner but the tone SRAM write (up to 9.9 ps below), the clock-gate enables (8.3 ps below at SS),
the tone SRAM read hold (4.2 ps below at FF) and the SRAM clock-gate enables' hold (up to 15.1 ps
below), and the classes that end at output ports read 11.6 to 31.6 ps below the sign-off, for the
reason given in the run record *Timing by path class and power by item of the compact part*.

Register file
-------------

Excerpt of ``build/checks/3.1/regfile_report.txt``::

    Worst slack (ps)
    corner port lane  read setup  bypass setup  read hold  bypass hold
    SS     0    0          171.0         179.2      176.9        137.7
    SS     1    1          193.2         305.2      159.6        124.7
    SS     2    0          252.2         323.6      226.4        138.8
    SS     3    1          304.3         283.1      215.4         71.1
    TT     0    0          412.1         414.1      115.4         89.1
    TT     1    1          417.8         499.8      101.3         75.7
    TT     2    0          449.7         499.2      156.7         91.4
    TT     3    1          498.0         482.6      147.2         44.5
    FF     0    0          541.7         547.4       77.8         60.4
    FF     1    1          547.5         606.0       66.8         49.0
    FF     2    0          558.7         596.9      114.5         64.7
    FF     3    1          603.3         594.0      105.6         28.3

    Placed area
    unit                                     cells        um2
    register file, storage and writes         2067      643.4
    register file, read ports and bypass      3167      430.6
    lane 0                                    8617     1294.5
    lane 1                                    8580     1284.9
    shared by several units                    222       20.9
    feeding no register data input            2421      271.3
    register file over both lanes 0.42 (1074.0 um2 against 2579.4 um2)

Against release 3.0, the worst bypass hold at FF is +28.3 ps on port 3 (release 3.0: +22.2 ps on
port 2), and the worst read setup at SS +171.0 ps on port 0 (+172.0 ps on port 1).

Worst slack by class
--------------------

Excerpt of ``build/checks/3.1/path_classes.txt``::

    Worst slack (ps)
    class                             setup SS       TT       FF   hold SS       TT       FF
    register to register, clk             81.8    344.7    480.4      44.4     27.2     17.3
    register to register, pclk          9343.0   9535.2   9642.3      46.0     30.5     18.2
    register to scan input (SI)          738.3    812.0    852.6      35.4     20.0     12.9
    tone input to registers              124.4    243.8    311.7      92.0     58.2     36.7
    channel input to registers           180.9    269.1    317.0      71.1     46.3     29.2
    tone_out_ready to registers          224.0    329.0    386.4      77.1     50.6     34.8
    APB input to registers              5271.6   5484.7   5605.0      43.8     30.5     22.1
    scan input to registers              352.6    414.6    449.7      52.2     32.8     24.0
    input to output                     1438.9   1589.5   1674.5      81.7     55.5     40.9
    registers to tone output             112.2    245.3    321.8      70.3     49.4     28.8
    registers to tone_in_ready           149.6    257.3    318.5     114.2     70.8     51.8
    registers to chan_in_ready           117.8    219.9    278.7     147.1     91.4     66.0
    registers to APB output             5413.5   5581.8   5675.8      80.3     53.3     37.1
    registers to scan output             313.4    377.8    412.2      71.9     46.3     32.0
    tone SRAM read                       478.4    547.8    585.8     166.5    172.5    175.3
    channel store read                   689.8    709.2    717.7     130.2    140.0    146.1
    tone SRAM write                      233.3    442.7    560.7      64.4     31.9     13.5
    channel store write                  255.6    447.8    555.7     101.5     61.6     37.9
    clock-gate enables                   220.6    439.0    557.3     112.3     76.0     54.7
    SRAM clock-gate enables              208.7    428.1    549.3     209.7    143.1    103.5
    crossing bound, clk to pclk          867.6    910.2    933.6         -        -        -
    crossing bound, pclk to clk          871.0    913.2    936.0         -        -        -
    crossing bound, reset pins           909.1    940.1    956.4         -        -        -
      - no hold check, false path in the constraints (cross_clk_pclk hold, cross_pclk_clk hold, cross_reset hold)

Against release 3.0 (cp-c), setup at SS is 6.5 ps more between ``clk`` registers (81.8 ps) and
45.5 ps more on the SRAM clock-gate enables (208.7 ps), and hold at FF is 0.3 ps less on the scan
paths (12.9 ps, between two flip-flops of lane 0) and 2.2 ps less on the tone SRAM writes (13.5 ps).
The ``pclk`` registers' hold at FF is 18.2 ps (21.1 ps).

Power by item at SS
-------------------

Excerpt of ``build/checks/3.1/power_items.tsv``, which adds up to the sign-off's 57.364 mW::

    item	mw	instances	description
    sram_fixed	38.000	7	SRAMs, fixed power of the specification
    sram_clock_pins	4.898	7	SRAM clock pins
    sram_leakage_data	0.972	7	SRAM leakage and data pins
    clock_network	2.620	786	standard cells: clock network
    flip_flops	5.533	7783	standard cells: flip-flops
    hold_buffers	0.211	2829	standard cells: hold buffers
    combinational	4.602	27864	standard cells: other combinational
    leakage	0.527	39262	standard cells: leakage
    total	57.364	89197	block

Power per corner
----------------

Excerpt of ``build/checks/3.1/final_report.txt``, the sign-off's activity of the sustained
workload at each corner::

    Power per corner (mW), the sign-off's activity of the sustained workload
    corner         SRAMs  std cells  internal  switching  leakage  specified    total
    SS             43.87      13.49     13.06       4.87     1.43      38.00    57.36
    TT             43.87      15.84     14.47       6.28     0.96      38.00    59.71
    FF             43.87      20.75     17.58       8.11     0.93      38.00    64.62
    SS sign-off    43.87      13.49     13.06       4.87     1.43      38.00    57.36

Against release 3.0, the block takes 0.50 mW less at SS (57.36 against 57.86 mW), 0.48 mW less at
TT and 0.65 mW less at FF. The hold buffers take 0.21 mW (0.65), the clock network 2.62 mW (2.65),
flip-flops 5.53 mW (5.53), other logic 4.60 mW (4.58) and leakage 0.53 mW (0.59); the SRAM items
are the same.
