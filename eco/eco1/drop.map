# ECO 1 in spare cells, drop revision: a tuple popped (out_valid and main_free)
# and not taken (tuple_dropped). The drop's layout has no net for discard.
source eco/eco1/common.map
gate tuple_popped nor2 {A ~u_ingest.u_skid.out_valid B ~u_ingest.u_skid.main_free} near
gate refused inv {A =u_ingest.accept} near
gate tuple_kept nand2 {A tuple_popped B refused}
