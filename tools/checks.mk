# Simulator commands for the own checks

# Four-state runs from X, with the kit's cell models and no timing checks
CHECK_SIM = poppy sim --timescale 1ns/1ps
CHECK_SIM_GATES = $(CHECK_SIM) -nospecify
