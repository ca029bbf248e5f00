# Closure settings of the block

# Repair setup with 10 ps in hand. The sign-off timer reads the idle scan-input paths into the ring registers, which
# carry the core-to-ring hold buffers, up to 8 ps worse than the layout's own timing.
set setup_margin 10
