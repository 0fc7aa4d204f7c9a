# Repairs of the top without the crosstalk cures (set_signoff_parts is laypnr's own)

# Sign-off times no crosstalk. On the first global route of the top these cures put 20,874 buffers
# on the nets into and over the slices, and the route went from 21 to 89,382 tracks of overflow.
# The setting is kept in the database, so every later stage goes without them.
set_signoff_parts -noise_cures 0
