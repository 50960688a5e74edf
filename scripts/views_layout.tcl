set_thread_count $::env(FLOW_THREADS)
read_db $::env(VIEWS_ODB)
write_abstract_lef $::env(VIEWS_DIR)/$::env(VIEWS_TOP).lef
write_verilog $::env(VIEWS_DIR)/$::env(VIEWS_TOP).v
