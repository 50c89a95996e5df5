# SRAM CLOCK LEADS
# How far ahead of the registers' mean clock arrival at slow each SRAM is
# clocked at least, in ns, by macro (doc/plan.rst, section Release 1.5).
set sram_clock_lead {
  RM_IHPSG13_1P_512x32_c2_bm_bist  1.0
  RM_IHPSG13_1P_1024x64_c2_bm_bist 1.1
  RM_IHPSG13_1P_2048x64_c2_bm_bist 1.1
}
