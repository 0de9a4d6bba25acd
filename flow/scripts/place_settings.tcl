# Placement settings

# Keep the threshold mix of synthesis: LVT as the main flavour and SLVT where
# synthesis needed it. Repair would otherwise trade most cells to RVT for
# leakage wherever slack allows.
set_opt_config -keep_sizing_vt 1
