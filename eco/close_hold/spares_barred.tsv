cluster	reason
spare_ahb_4	its flop output and the neighbouring spare pin left an M2 end-of-line conflict that the held wiring around the cluster gave the router no room to clear, in three reroutes (run 32)
