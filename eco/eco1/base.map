# ECO 1 in spare cells, base revision: a tuple popped and not taken (tuple_dropped)
source eco/eco1/common.map
gate tuple_kept nand2 {A =u_ingest.u_skid.out_valid B =u_ingest.discard} near
