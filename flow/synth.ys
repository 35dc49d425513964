# ============================================================================
# synth.ys    Whole-design synthesis for the LFE5U-85F
# ============================================================================
hierarchy -check -top alzette_top
synth_ecp5 -top alzette_top -nowidelut -run begin:map_gates

# Adders and comparators up to 12 bits become LUT logic. The placer gives most
# short carry chains an extra CCU2C pair to reach the carry in or out, so a
# short chain costs more cells than its LUT equivalent.
techmap -map +/techmap.v t:$alu r:Y_WIDTH<=12 %i

synth_ecp5 -top alzette_top -nowidelut -run map_gates:
