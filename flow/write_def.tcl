# Copy of a stage's database as DEF, for tools that do not read the database
read_db $::env(ODB_IN)
write_def $::env(DEF_OUT)
