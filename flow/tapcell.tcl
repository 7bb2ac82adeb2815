# ROWS
# The kit needs no well taps. Rows under the macros go; their halos are held by placement blockages.
cut_rows
