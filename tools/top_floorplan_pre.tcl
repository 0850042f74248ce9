source [file join [file dirname [info script]] keep_logic.tcl]

# laypnr's repairs also cure wires that switching neighbours could slow, on every net into or over
# a hardened block. No sign-off limit asks for that, and at the top it added about 24,000 buffers
# at global route, which overflowed the strips. The setting is kept in the database.
set_signoff_parts -noise_cures 0
