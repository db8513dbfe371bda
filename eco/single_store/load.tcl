# Single-store ECO, step 3: the spliced DEF as the ECO's routed database
#
# Environment: LEFS, DEF_IN, ODB_OUT

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF_IN)
write_db $::env(ODB_OUT)
