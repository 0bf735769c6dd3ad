# gate-level simulation: poppy in four states from X, the cell models' specify blocks left out
GATESIM_THREADS := 4
GATESIM_RUN = $(SIM_RUN) --threads $(GATESIM_THREADS) --build-threads $(GATESIM_THREADS) -nospecify
