# ----------------------------------------------------------------------------
# rev1_pins.txt : register pins whose fan-in the functional patch changes
# ----------------------------------------------------------------------------
# Register (* is the only wildcard) and pin. Pins whose cone is unchanged are
# left alone, so a pattern may be wider than the change.

# Header bits 12:11 carry the readback armed for the frame
u_rpt.buffer[*][11]     D
u_rpt.buffer[*][12]     D

# The ring request header has no reset
u_ring.header[*]        RESET_B

# A core reset also resets the receiver half
u_rst_rx.*              RESET_B
u_ingest.u_fifo.*       RESET_B
