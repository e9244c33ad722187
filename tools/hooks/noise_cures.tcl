# Layout tool settings before global placement

# Turn off the router's own crosstalk cures
# laypnr buffers every net into or over a hardened block to a slew far below the library's limits, as a
# cure for coupling that no sign-off limit asks for. On the top that put about 17,000 repeaters on the bank
# buses and the nets that cross the bank row. The setting is kept in the database for every later stage.
set_signoff_parts -noise_cures 0
