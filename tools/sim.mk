# simulator: poppy, four-state, one thread and a fixed seed so runs repeat
SIM_THREADS ?= 1
SIM_SEED    ?= 1
SIM_RUN      = poppy sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps
