# A routed DEF into a database for the flow's final steps
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(DEF_IN)
write_db $::env(ODB_OUT)
