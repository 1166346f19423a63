# The router's repair would otherwise buffer every net into or over a hardened block against
# crosstalk, which no limit of the top asks for: 6,979 buffers on the routed top. The setting is
# kept in the database, so it holds for every later stage.
set_signoff_parts -noise_cures 0
