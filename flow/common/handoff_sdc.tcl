set level $::env(LEVEL)
source flow/common/setup.tcl
read_db $build/final.odb

# the constraints of one mode as the built trees resolve them, with the
# reference pins of the port budgets written out
set clock_tree_built 1
read_sdc sdc/${level}_$::env(MODE).sdc
source $platform/setRC.tcl
read_spef $build/final.spef
write_sdc -no_timestamp $::env(OUT)
