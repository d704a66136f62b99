# Simulator command lines of the project's own sign-off checks

# $(call sim_rtl,TOP,FILES,PLUSARGS) compiles and runs at once, in four
# states, and exits 1 on $error. FUNCTIONAL selects the behavioural model
# inside the PDK's SRAM view.
sim_rtl = $(SIM) sim --threads 1 +define+FUNCTIONAL --top $(1) $(2) $(3)

# Netlists start from X with the PDK's cell models, whose specify blocks
# hold only zero delays and are left out.
sim_netlist = $(SIM) sim --threads 1 -nospecify +define+FUNCTIONAL --top $(1) $(2) $(3)
