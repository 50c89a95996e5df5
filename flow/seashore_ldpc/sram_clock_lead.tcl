# SRAM CLOCK LEADS
# How far ahead of the core_clk registers' mean clock arrival at slow the
# staging SRAMs are clocked, in ns, by macro (doc/plan.rst, section
# Release 1.5).
set ::sram_clock_lead {
  RM_IHPSG13_1P_512x32_c2_bm_bist 0.95
}
