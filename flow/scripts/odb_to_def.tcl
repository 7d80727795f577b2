# Write a stage's database as DEF, which every other tool reads
read_db $::env(STAGE_ODB)
write_def $::env(STAGE_DEF)
