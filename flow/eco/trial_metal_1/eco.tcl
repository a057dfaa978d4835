# Trial of the ECO stage on base-layer revision 6: metal revision 1

# Move metal revision bit 0 to its tie-high cell, as revision 1 of release
# 1.2 did. REVISION then reads 0x4A530601.
eco_tie u_config_regs.u_metal_revision_0 1
