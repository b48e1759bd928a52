# Repair would also buffer nets against crosstalk, which no sign-off limit asks for. At a top
# of this size that fills the channels with buffers, so it stays off from placement on. The
# setting is kept in the database.
set_signoff_parts -noise_cures 0
