# ----------------------------------------------------------------------------
# stage_def.tcl : one stage's database as DEF for the open timer
# ----------------------------------------------------------------------------

read_db $::env(STAGE_DB)
write_def $::env(STAGE_DEF)
