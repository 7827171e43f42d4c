# ============================================================================
# eco_extract.tcl : extracted parasitics of a routed database, for its ECO
# ============================================================================
#
# env: ECO_EXTRACT_DB (the routed database), ECO_EXTRACT_SPEF (the SPEF
# written). Extraction orders the database's wires in memory, and a DEF
# written after it carries paths that KLayout streams differently: an ECO
# whose repair session had extracted before writing its DEF gave a
# partition GDS that lacked 14 M2 wire ends of the database (sign-off's
# gds/wires item). The ECO's repair session therefore reads this session's
# SPEF and never extracts.

source flow/common/kit.tcl
read_db $::env(ECO_EXTRACT_DB)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
