GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
OPENROAD_EXE ?= /usr/local/bin/laypnr
FLOW_HOME ?= /opt/orfs/flow
export OPENROAD_EXE FLOW_HOME

SYNTH_SCRIPT := tools/synth.tcl
EQCHECK_SCRIPT := tools/eqcheck.sh
EXPORT_SCRIPT := tools/export_layout.tcl

# SYNTHESIS
# $(call synthesize,OUT_DIR,NUM_BFLY[,RTL_FILES])
synthesize = FUNC_SDC=$(FUNC_SDC) $(GATESYN) $(SYNTH_SCRIPT) $(1) $(2) $(THREADS) $(or $(3),$(RTL_FILES)) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# LAYOUT EXPORT
# $(call export_layout,ODB,DEF,VERILOG)
export_layout = ODB_FILE=$(1) DEF_FILE=$(2) VERILOG_FILE=$(3) $(OPENROAD_EXE) -exit -no_splash $(EXPORT_SCRIPT)

# EQUIVALENCE
# $(call prove,NETLIST,HINTS,WORK_DIR[,RTL_FILES])
prove = NUM_BFLY=$(NUM_BFLY) THREADS=$(THREADS) bash $(EQCHECK_SCRIPT) $(1) $(2) $(3) $(or $(4),$(RTL_FILES))
