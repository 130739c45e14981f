Run l01: power by group and SRAM access duty of release 1.2.1
=============================================================

Release 1.2.1's sign-off (run g07, fresh clone of aa01f87) measured 68.49 mW at 941.176 ps and
79.80 mW at 800 ps, at TT on the bench's workload run, for a layout whose nine SRAMs are
accessed in a few percent of the cycles. ``flow/power_groups.py`` splits the sign-off's power
per instance (``power/instances.tsv``) into the groups below and reads the probability that each
SRAM's ``ce_in`` net is high from the sign-off's activity of the same run
(``activity/activity.tcl``), with the nets taken from the final DEF. The groups add up to the
sign-off's ``power_mw`` at both grades, to 0.0001 mW.

Commands (``make power-groups`` runs the same on the current sign-off folders)::

   python3 flow/power_groups.py build/signoff/esc --def build/flow/final/esc.def
   python3 flow/power_groups.py build/signoff/esc_1250 --def build/flow/final/esc.def

Power by group
--------------

941.176 ps (``esc``):

   ============================  =====  ==========  =========
   Group                         Cells  Power (mW)  Share (%)
   ============================  =====  ==========  =========
   SRAM clock pins                   9      25.723       37.6
   SRAM other                        9       1.201        1.8
   registers                     11283       3.812        5.6
   clock tree buffers and gates   1180       2.214        3.2
   hold cells                     1919       0.115        0.2
   other logic                   18874       1.929        2.8
   macro estimates                   9      33.500       48.9
   total                                    68.494      100.0
   ============================  =====  ==========  =========

800 ps (``esc_1250``):

   ============================  =====  ==========  =========
   Group                         Cells  Power (mW)  Share (%)
   ============================  =====  ==========  =========
   SRAM clock pins                   9      30.263       37.9
   SRAM other                        9       1.202        1.5
   registers                     11283       4.222        5.3
   clock tree buffers and gates   1180       2.539        3.2
   hold cells                     1919       0.115        0.1
   other logic                   18874       2.009        2.5
   macro estimates                   9      39.450       49.4
   total                                    79.799      100.0
   ============================  =====  ==========  =========

The macro estimates are the limits' per-macro powers (4.0 and 1.5 mW at 941.176 ps, 4.71 and
1.77 mW at 800 ps), which the sign-off adds to each macro's own view power; no design change
moves them. The SRAM clock pins are the Liberty's 1.345 pJ on each rising and each falling clock
edge, with no condition on ``ce_in``, times the clock pin's toggle rate: 2.858 mW per macro at
941.176 ps and 3.362 mW at 800 ps, the same on all nine. The existing 168 clock gates (0.13 mW)
are counted with the clock tree. Registers equal the sign-off's own sequential group.

Access duty
-----------

941.176 ps (workload run of 28,122.9 ns):

   ======================  ===============  =========  ==============  ================  ====================  ==============  =============  ==========
   Macro                   Master           ce_in net  ce_in high (%)  Clock net         Clock toggles (1/ns)  Clock pin (mW)  Internal (mW)  Total (mW)
   ======================  ===============  =========  ==============  ================  ====================  ==============  =============  ==========
   g_bank[0].u_sram.u_ram  fakeram_256x128  _15649_             5.141  sram_clock_0_out                2.1250           2.858          2.860       2.991
   g_bank[1].u_sram.u_ram  fakeram_256x128  _12580_             5.141  sram_clock_1_out                2.1250           2.858          2.860       2.993
   g_bank[2].u_sram.u_ram  fakeram_256x128  _13045_             5.140  sram_clock_2_out                2.1250           2.858          2.860       2.991
   g_bank[3].u_sram.u_ram  fakeram_256x128  _13483_             5.141  sram_clock_3_out                2.1250           2.858          2.860       2.991
   g_bank[4].u_sram.u_ram  fakeram_256x128  _13921_             5.141  sram_clock_4_out                2.1250           2.858          2.860       2.995
   g_bank[5].u_sram.u_ram  fakeram_256x128  _14350_             5.141  sram_clock_5_out                2.1250           2.858          2.860       2.993
   g_bank[6].u_sram.u_ram  fakeram_256x128  _14785_             5.141  sram_clock_6_out                2.1250           2.858          2.860       2.991
   g_bank[7].u_sram.u_ram  fakeram_256x128  _15216_             5.141  sram_clock_7_out                2.1250           2.858          2.860       2.991
   u_probe_table.u_ram     fakeram7_128x64  _16092_             0.027  sram_clock_8_out                2.1250           2.858          2.858       2.987
   ======================  ===============  =========  ==============  ================  ====================  ==============  =============  ==========

800 ps (workload run of 28,014.8 ns):

   ======================  ===============  =========  ==============  ================  ====================  ==============  =============  ==========
   Macro                   Master           ce_in net  ce_in high (%)  Clock net         Clock toggles (1/ns)  Clock pin (mW)  Internal (mW)  Total (mW)
   ======================  ===============  =========  ==============  ================  ====================  ==============  =============  ==========
   g_bank[0].u_sram.u_ram  fakeram_256x128  _15649_             4.386  sram_clock_0_out                2.5000           3.362          3.364       3.496
   g_bank[1].u_sram.u_ram  fakeram_256x128  _12580_             4.386  sram_clock_1_out                2.5000           3.362          3.364       3.497
   g_bank[2].u_sram.u_ram  fakeram_256x128  _13045_             4.386  sram_clock_2_out                2.5000           3.362          3.364       3.496
   g_bank[3].u_sram.u_ram  fakeram_256x128  _13483_             4.386  sram_clock_3_out                2.5000           3.362          3.364       3.496
   g_bank[4].u_sram.u_ram  fakeram_256x128  _13921_             4.386  sram_clock_4_out                2.5000           3.362          3.364       3.500
   g_bank[5].u_sram.u_ram  fakeram_256x128  _14350_             4.386  sram_clock_5_out                2.5000           3.362          3.364       3.498
   g_bank[6].u_sram.u_ram  fakeram_256x128  _14785_             4.386  sram_clock_6_out                2.5000           3.362          3.364       3.496
   g_bank[7].u_sram.u_ram  fakeram_256x128  _15216_             4.386  sram_clock_7_out                2.5000           3.362          3.364       3.496
   u_probe_table.u_ram     fakeram7_128x64  _16092_             0.023  sram_clock_8_out                2.5000           3.362          3.363       3.491
   ======================  ===============  =========  ==============  ================  ====================  ==============  =============  ==========

A bank is accessed in 5.14% of the cycles at 941.176 ps and 4.39% at 800 ps; the ingress is the
same in nanoseconds at both, so the duty scales with the clock. The plan's estimate of 6 to 7%
was high. The probe SRAM is accessed in 8 cycles of the run. A gate that opened exactly in the
access cycles would leave 25.7 x 0.051 = 1.3 mW of the SRAM clock pins at 941.176 ps, a saving
of 24.4 mW, and 29.0 mW at 800 ps.

What was checked
----------------

The script stops with an error on a missing file or section, a header or row it cannot read, a
clock energy that depends on slew or on a condition, a macro estimate that does not match the
sign-off's report, or groups that miss the total by more than 0.01 mW. It failed as it must on a
copy of the sign-off folder whose ``instances.tsv`` lacked the ``leakage_w`` column
(``instances.tsv:1: header is not instance cell internal_w switching_w leakage_w total_w``,
exit 1). The duty is the activity's probability-high, which counts time, not cycles; with
``ce_in`` driven from registers the two agree. The run's bench is the locked one of release
1.2.1, which also measures release 1.3.
