# Repair sharpens the edges of nets into and over the slices against crosstalk (RSZ-9972), which no
# sign-off limit asks for. At the top that put 11,400 small buffers on the global routes alone, so it is off.
# The database keeps the setting for the later stages.
set_signoff_parts -noise_cures 0
