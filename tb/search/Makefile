ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/search/tb
JOBS ?= 2
SEED ?= 1
LOOKUPS ?= 4000
STORE_CYCLES ?= 200000

RTL := $(ROOT)/rtl/common/skn_pkg.sv $(ROOT)/rtl/search/search_pkg.sv \
       $(filter-out %_pkg.sv %search_cells.sv,$(wildcard $(ROOT)/rtl/search/*.sv))
FLAGS := --binary -j $(JOBS) --output-split-cfuncs 60000 --timing -Wno-fatal -Wno-lint -Wno-style -O2 -CFLAGS -O2

$(BUILD)/core/Vsearch_core_tb: search_core_tb.sv $(RTL)
	mkdir -p $(BUILD)/core
	verilator $(FLAGS) --top-module search_core_tb --Mdir $(BUILD)/core -o Vsearch_core_tb $(RTL) search_core_tb.sv

$(BUILD)/table/Vsearch_table_tb: search_table_tb.sv $(RTL)
	mkdir -p $(BUILD)/table
	verilator $(FLAGS) --top-module search_table_tb --Mdir $(BUILD)/table -o Vsearch_table_tb $(RTL) search_table_tb.sv

$(BUILD)/store/Vsearch_store_tb: search_store_tb.sv $(RTL)
	mkdir -p $(BUILD)/store
	verilator $(FLAGS) --top-module search_store_tb --Mdir $(BUILD)/store -o Vsearch_store_tb $(RTL) search_store_tb.sv

# levels 0 to 4 through the write port and the top table alone
table: $(BUILD)/table/Vsearch_table_tb
	$(BUILD)/table/Vsearch_table_tb +verilator+seed+$(SEED) | tee $(BUILD)/table.txt
	grep -q "^PASS" $(BUILD)/table.txt

# the banks, arbiters and return buses alone, against a reference of the arbitration rules
store: $(BUILD)/store/Vsearch_store_tb
	$(BUILD)/store/Vsearch_store_tb +verilator+seed+$(SEED) +cycles=$(STORE_CYCLES) | tee $(BUILD)/store.txt
	grep -q "^PASS" $(BUILD)/store.txt

# the store again with the hand-mapped cells of the arbiters and muxes, which the run above does
# not build, and with the pointer halves of one arbiter swapped, which the run must catch
CELL_MODELS  := $(addprefix $(ROOT)/sim/ecp5/,LUT4.sv PFUMX.sv L6MUX21.sv TRELLIS_FF.sv)
STORE_CELLS  := $(BUILD)/store-cells
ARBITER_SWAP := 's/PFUMX low  (.ALUT(by_start\[1\]), .BLUT(by_start\[0\])/PFUMX low  (.ALUT(by_start[0]), .BLUT(by_start[1])/'

store-cells: $(RTL) search_store_tb.sv
	rm -rf $(STORE_CELLS) && mkdir -p $(STORE_CELLS)/clean $(STORE_CELLS)/swap
	cp $(RTL) $(STORE_CELLS)/clean/ && cp $(RTL) $(STORE_CELLS)/swap/
	$(call apply,$(STORE_CELLS)/swap/search_arbiter.sv,ARBITER_SWAP)
	for copy in clean swap; do \
	  verilator $(FLAGS) +define+SYNTHESIS +define+NETLIST --top-module search_store_tb \
	    --Mdir $(STORE_CELLS)/$$copy/obj -o V $(CELL_MODELS) $(STORE_CELLS)/$$copy/skn_pkg.sv \
	    $(STORE_CELLS)/$$copy/search_pkg.sv $$(ls $(STORE_CELLS)/$$copy/*.sv | grep -v _pkg) \
	    search_store_tb.sv > $(STORE_CELLS)/$$copy.build || exit 1; \
	done
	$(STORE_CELLS)/clean/obj/V +verilator+seed+$(SEED) +cycles=$(STORE_CYCLES) > $(STORE_CELLS)/clean.txt
	grep -q "^PASS" $(STORE_CELLS)/clean.txt
	! $(STORE_CELLS)/swap/obj/V +verilator+seed+$(SEED) +cycles=20000 > $(STORE_CELLS)/swap.txt 2>&1
	grep -q "^FAIL at cycle [0-9]*: lane [0-9]* bank [0-9]* granted" $(STORE_CELLS)/swap.txt
	echo "PASS store with hand-mapped cells, swapped arbiter caught"

# search_core on its own images, or on the model's vectors with IMAGE and VECTORS set
CASES := uniform full single_bank edge filled ragged

$(CASES): $(BUILD)/core/Vsearch_core_tb
	$(BUILD)/core/Vsearch_core_tb +verilator+seed+$(SEED) +case=$@ +lookups=$(LOOKUPS) \
	  $(if $(IMAGE),+image=$(IMAGE)) $(if $(VECTORS),+vectors=$(VECTORS)) | tee $(BUILD)/$@.txt
	grep -q "^PASS" $(BUILD)/$@.txt

# the model's vectors, one run per case
MODEL_VECTORS := $(BUILD)/vectors

$(MODEL_VECTORS)/%/lookups.hex:
	cd $(ROOT) && PYTHONPATH=$(ROOT)/model python3 -m skn_model.vectors --out $(MODEL_VECTORS) --case $* --rows 2000

model-%: $(BUILD)/core/Vsearch_core_tb $(MODEL_VECTORS)/%/lookups.hex
	$(BUILD)/core/Vsearch_core_tb +verilator+seed+$(SEED) +case=$* +lookups=100000 \
	  +image=$(MODEL_VECTORS)/$*/image.hex +vectors=$(MODEL_VECTORS)/$*/lookups.hex | tee $(BUILD)/model-$*.txt
	grep -q "^PASS" $(BUILD)/model-$*.txt

model: $(CASES:%=model-%)

# each planted fault must make the testbench fail: a vector with a wrong answer, data used
# uncorrected in the lanes, a top-table level that never ends the lookup on equal, one fault
# per store, reset and injection rule, each caught by its own message, two lanes of a port on
# one bus, a forced scrub read without its priority at the bank, a forced scrub read that gives
# the slot back to a choice whose lookup has ended, a lane request or a bank's registered
# request kept through a core reset, a context value written while it is read, a step to
# either side that the general plan would not take, and a result pick that misses a lookup
# finished in the cycle before
PLANTED := $(BUILD)/planted

# sed scripts hold parentheses and commas, so they are passed to plant through variables
RESET_STORE    := 's/    if (load_start) begin/    if (load_start || rst) begin/'
RESET_MARKS    := 's/    if (marks_clear)$$/    if (marks_clear || rst)/'
RESET_MARKS_MESSAGE := 'uncorrectable 0. expected [01] [0-9]* 1$$'
RESET_READY    := "s/lookup_open  <= 1'b1;/lookup_open  <= 1'b0;/"
LAST_WRITE     := 's/(encoded.op == OP_LOAD ||/(encoded.op == OP_LOAD \&\& !settling ||/'
INJECT_LOAD    := 's/quiet == 0 && store_valid && !loading/quiet == 0/'
INJECT_LOAD_2  := 's/else if (load_start || loading || !store_valid)/else if (!store_valid \&\& !loading)/'
INJECT_LOAD_MESSAGE := 'injection against a load: [0-9]* corrected events'
INJECT_REFRESH := "s/quiet <= 3'd6;/quiet <= 3'd0;/"
BUS_SHARE      := 's/^\( *\)beaten\[g\]\[p\]\[k\] = 1.b1;/\1beaten[g][p][k] = beaten[g][p][k];/'
SCRUB_URGENT   := 's/^      bank_urgent\[b\] = request_urgent && /      bank_urgent[b] = 1 == 0 \&\& /'
LEFT_STEP      := "s/next_greater.exponent, target_greater.probe};/ordering_search.exponent, target_greater.probe};/"
RIGHT_STEP     := '/function automatic step_t step_right/,/endfunction/ s/{1.b1, ~probe}/{1'"'"'b1, probe}/'
VALUE_WRITE    := 's/      free_set\[c\] *= state\[c\] == FREE;/      free_set[c] = state[c] == FREE || state[c] == FLIGHT;/'
FINISHED_PICK  := 's/ <= decided && decided_finished && !(|(finished_set/ <= 1 == 0 \&\& decided_finished \&\& !(|(finished_set/'
LANE_FIX       := 's/fixed        <= fixed_next;/fixed <= {checking_word[127:0], 2'"'"'b0};/'
TABLE_EQUAL    := "s/    found         = comparing \&\& upper_equal \&\& lower_equal;/    found         = 1'b0;/"
FORCED_RETURN  := 's/^      if (choice_set\[c\] && ready_set\[c\] && !scrub_take) begin$$/      if (choice_set[c] \&\& scrub_take) ready_kept[c] = 1'"'"'b1; else if (choice_set[c] \&\& ready_set[c]) begin/'
FORCED_RETURN_MESSAGE := 'tag [0-9]* got found\|result for tag [0-9]* that is not outstanding'
RESET_ISSUE    := "s/^      issue.valid <= 1'b0;$$/      issue.valid <= issue.valid;/"
RESET_ISSUE_2  := "s/^      request_group <= '0;$$/      request_group <= request_group;/"
RESET_PORT     := "s/^      requested <= '0;$$/      requested <= request;/"
RESET_WINDOW_MESSAGE := 'bank read in cycle [0-9]* after a core reset'

# Every script of a fault must change its file, so that a fault whose line was renamed or moved
# fails here instead of passing unplanted. Arguments: file, names of the variables that hold
# the scripts.
define apply
	$(foreach script,$(2),cp $(1) $(1).before && sed -i $($(script)) $(1) && ! cmp -s $(1) $(1).before &&) rm $(1).before
endef

# fault name, file, script variables, case, message, run options; the run options can let a
# fault pass the RTL's assertions so that the testbench's own check is seen to fail
define plant
	rm -rf $(PLANTED)/$(1) && mkdir -p $(PLANTED)/$(1) && cp $(RTL) $(PLANTED)/$(1)/
	$(call apply,$(PLANTED)/$(1)/$(2),$(3))
	verilator $(FLAGS) --top-module search_core_tb --Mdir $(PLANTED)/$(1)/obj -o V \
	  $(PLANTED)/$(1)/skn_pkg.sv $(PLANTED)/$(1)/search_pkg.sv \
	  $$(ls $(PLANTED)/$(1)/*.sv | grep -v _pkg) search_core_tb.sv > /dev/null
	! $(PLANTED)/$(1)/obj/V +case=$(4) +lookups=1000 $(6) > $(PLANTED)/$(1).txt 2>&1
	grep -qE "^(FAILED|FAIL timeout)" $(PLANTED)/$(1).txt
	grep -q $(5) $(PLANTED)/$(1).txt
endef

# the same for a fault that an assertion of the RTL must stop
define plant_assert
	rm -rf $(PLANTED)/$(1) && mkdir -p $(PLANTED)/$(1) && cp $(RTL) $(PLANTED)/$(1)/
	$(call apply,$(PLANTED)/$(1)/$(2),$(3))
	verilator $(FLAGS) --top-module search_core_tb --Mdir $(PLANTED)/$(1)/obj -o V \
	  $(PLANTED)/$(1)/skn_pkg.sv $(PLANTED)/$(1)/search_pkg.sv \
	  $$(ls $(PLANTED)/$(1)/*.sv | grep -v _pkg) search_core_tb.sv > /dev/null
	! $(PLANTED)/$(1)/obj/V +case=$(4) +lookups=1000 $(6) > $(PLANTED)/$(1).txt 2>&1
	grep -q 'Assertion failed.*'$(5) $(PLANTED)/$(1).txt
endef

planted-vector: $(BUILD)/core/Vsearch_core_tb $(MODEL_VECTORS)/uniform/lookups.hex
	mkdir -p $(PLANTED)
	awk 'NR == 5 { $$6 = $$6 + 1 } { print }' $(MODEL_VECTORS)/uniform/lookups.hex > $(PLANTED)/lookups.hex
	! $(BUILD)/core/Vsearch_core_tb +case=uniform +lookups=200 +image=$(MODEL_VECTORS)/uniform/image.hex \
	  +vectors=$(PLANTED)/lookups.hex > $(PLANTED)/vector.txt 2>&1
	grep -q "vector for dict" $(PLANTED)/vector.txt

PLANTED_FAULTS := vector lane table reset_store reset_marks reset_ready last_write inject_load inject_refresh \
                  bus_share scrub_urgent forced_return reset_issue reset_port left_step right_step value_write \
                  finished_pick

planted-lane:
	$(call plant,lane,search_lane.sv,LANE_FIX,uniform,'^FAIL at cycle [0-9]*: tag')

planted-table:
	$(call plant,table,search_table_level.sv,TABLE_EQUAL,uniform,'^FAIL at cycle [0-9]*: tag')

planted-reset_store:
	$(call plant,reset_store,search_write.sv,RESET_STORE,uniform,'store invalid after a core reset')

planted-reset_marks:
	$(call plant,reset_marks,search_table_level.sv,RESET_MARKS,uniform,$(RESET_MARKS_MESSAGE))

planted-reset_ready:
	$(call plant,reset_ready,search_core.sv,RESET_READY,uniform,'port closed in the first cycle after the reset')

planted-last_write:
	$(call plant,last_write,search_write.sv,LAST_WRITE,full,'expected 1 16382')

# the injection's write also holds a load write in the entry register, which an assertion of the
# RTL stops first, so the run goes on past it to reach the event check
planted-inject_load:
	$(call plant,inject_load,search_scrub.sv,INJECT_LOAD INJECT_LOAD_2,single_bank,$(INJECT_LOAD_MESSAGE),+verilator+error+limit+1000000)

planted-inject_refresh:
	$(call plant,inject_refresh,search_scrub.sv,INJECT_REFRESH,uniform,'uncorrectable 1. expected')

planted-bus_share:
	$(call plant,bus_share,search_store.sv,BUS_SHARE,uniform,'on one bus')

planted-scrub_urgent:
	$(call plant,scrub_urgent,search_store.sv,SCRUB_URGENT,single_bank,'forced scrub read lost its bank')

# the ready flag given back to a displaced choice whose decision ended its lookup; the RTL's
# ready-flag assertion fires first, so the run goes on past it to reach the result check
planted-forced_return:
	$(call plant,forced_return,search_lane.sv,FORCED_RETURN,uniform,$(FORCED_RETURN_MESSAGE),+verilator+error+limit+1000000)

# the group kept through the reset no longer matches the bank issued after it, which an assertion
# of the store stops first, so the run goes on past it to reach the reset check
planted-reset_issue:
	$(call plant,reset_issue,search_lane.sv,RESET_ISSUE RESET_ISSUE_2,uniform,$(RESET_WINDOW_MESSAGE),+verilator+error+limit+1000000)

planted-reset_port:
	$(call plant,reset_port,search_bank_port.sv,RESET_PORT,uniform,$(RESET_WINDOW_MESSAGE))

planted-left_step:
	$(call plant_assert,left_step,search_lane.sv,LEFT_STEP,ragged,'left step differs from its plan')

planted-right_step:
	$(call plant_assert,right_step,search_pkg.sv,RIGHT_STEP,uniform,'right step differs from its plan')

# the context is first seen chosen in a wrong state, so the run goes on to the assertion aimed
# at this fault
planted-value_write:
	$(call plant_assert,value_write,search_lane.sv,VALUE_WRITE,uniform,'written while its value is read',+verilator+error+limit+1000000)

planted-finished_pick:
	$(call plant_assert,finished_pick,search_lane.sv,FINISHED_PICK,uniform,'moved to the result register instead of')

planted: $(PLANTED_FAULTS:%=planted-%)

# each planted store fault must fail the store testbench with a message that the unplanted run
# does not print: a port stage blind to groups, one pointer per port instead of one per bus, a
# pointer that moves on a port win instead of a grant, a pointer that moves a cycle after the
# outcome, a pointer that stays on the granted lane, an urgent read without priority in the port
# stage or at the bank, the bus select a cycle early, a read in the write slot, a write that
# holds the read of the cycle after its own, a bank granting several ports, a bank pointer that
# never moves, a read in the cycle of a write, grants to idle lanes, and, in a copy of the
# testbench, no request in the first cycle after a reset
STORE_PLANTED  := $(BUILD)/store-planted
PLANTED_CYCLES := 20000

PORT_GROUP    := "s/              beaten\[g\]\[p\]\[k\] = 1'b1;/              beaten[g][p][k] = beaten[g][p][k];/"
PORT_POINTER  := "s/int'(first\[g\]\[p\])/int'(first[0][p])/g"
POINTER_WIN   := 's/^          if (granted\[p\*SHARE + k\])$$/          if (port_won[1][p*SHARE + k])/'
POINTER_LATE  := 's/^          if (granted\[p\*SHARE + k\])$$/          if (granted_late[p*SHARE + k])/'
POINTER_LATE_2 := 's/first\[granted_bank\[1\]\[p\*SHARE + k\]\[4:3\]\]\[p\] <=/first[bank_late[p*SHARE + k][4:3]][p] <=/'
POINTER_LATE_3 := '/^  logic \[LANES-1:0\] port_won \[2\];$$/a\  logic [LANES-1:0] granted_late;\n  logic [4:0] bank_late [LANES];\n  always_ff @(posedge clk) begin\n    granted_late <= granted;\n    bank_late <= granted_bank[1];\n  end'
POINTER_STAY  := "s/'((k + 1) % SHARE);/'(k);/"
URGENT_PORT   := "s/ = p == 0 \&\& j == 0 \&\& request_urgent$$/ = 1'b0/"
URGENT_BANK   := "s/^      bank_urgent\[b\] = request_urgent && /      bank_urgent[b] = 1'b0 \&\& /"
BUS_TIMING    := 's/        \.d   (bus_select_next\[g\]\[p\]),/        .d   (bus_choice[g][p]),/'
WRITE_SLOT    := "s/    .blocked (write_enable),/    .blocked (1'b0),/"
WRITE_LATE    := "s/    .blocked (write_enable),/    .blocked (write_before),/"
WRITE_LATE_2  := 's/  assign read_enable = |requested \&\& !write_enable;/  assign read_enable = |requested \&\& !write_before;/'
WRITE_LATE_3  := '/^  logic \[PORTS-1:0\] requested;$$/a\  logic write_before;\n  always_ff @(posedge clk) write_before <= write_enable;'
BANK_ONEHOT   := "s/ : 4'(1) << chosen;/ : request;/"
BANK_FIXED    := "s/    else if (|grant)/    else if (1'b0)/"
READ_ENABLE   := 's/  assign read_enable = |requested \&\& !write_enable;/  assign read_enable = |requested;/'
IDLE_GRANT    := 's/      granted\[l\] = port_won\[1\]\[l\] \&\& /      granted[l] = /'
RESET_OFFER   := 's/      first_after_reset = 1;/      first_after_reset = 0;/'

# fault name, file, sed script, message; the runs are named by seed, since the unplanted run of
# one seed says nothing of the messages of another
define plant_store
	rm -rf $(STORE_PLANTED)/$(1) && mkdir -p $(STORE_PLANTED)/$(1)
	cp $(RTL) search_store_tb.sv $(STORE_PLANTED)/$(1)/
	$(call apply,$(STORE_PLANTED)/$(1)/$(2),$(3))
	verilator $(FLAGS) --top-module search_store_tb --Mdir $(STORE_PLANTED)/$(1)/obj -o V \
	  $(STORE_PLANTED)/$(1)/skn_pkg.sv $(STORE_PLANTED)/$(1)/search_pkg.sv \
	  $$(ls $(STORE_PLANTED)/$(1)/*.sv | grep -v _pkg) > /dev/null
	! $(STORE_PLANTED)/$(1)/obj/V +verilator+seed+$(SEED) +cycles=$(PLANTED_CYCLES) > $(STORE_PLANTED)/$(1)-$(SEED).txt 2>&1
	grep -q "^FAILED" $(STORE_PLANTED)/$(1)-$(SEED).txt
	grep -q $(4) $(STORE_PLANTED)/$(1)-$(SEED).txt
	! grep -q $(4) $(STORE_PLANTED)/clean-$(SEED).txt
endef

# the unplanted run may fail, but must reach its summary
$(STORE_PLANTED)/clean-$(SEED).txt: $(BUILD)/store/Vsearch_store_tb
	mkdir -p $(STORE_PLANTED)
	$< +verilator+seed+$(SEED) +cycles=$(PLANTED_CYCLES) > $@.run 2>&1 || true
	grep -q "^cycles" $@.run
	mv $@.run $@

STORE_FAULTS := port_group port_pointer pointer_win pointer_late pointer_stay urgent_port urgent_bank \
                bus_timing write_slot write_late bank_onehot bank_fixed read_enable idle_grant reset_offer

store-planted-port_group: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,port_group,search_store.sv,PORT_GROUP,'two words on one bus')

store-planted-port_pointer: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,port_pointer,search_store.sv,PORT_POINTER,'in busy_mate. bound')

store-planted-pointer_win: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,pointer_win,search_store.sv,POINTER_WIN,'granted 1. expected 0 .behind lane')

store-planted-pointer_late: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,pointer_late,search_store.sv,POINTER_LATE POINTER_LATE_2 POINTER_LATE_3,'granted in the cycle before. now behind')

store-planted-pointer_stay: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,pointer_stay,search_store.sv,POINTER_STAY,'in one_group. bound')

store-planted-urgent_port: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,urgent_port,search_store.sv,URGENT_PORT,'behind urgent lane 0')

store-planted-urgent_bank: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,urgent_bank,search_store.sv,URGENT_BANK,'went to urgent port 0')

store-planted-bus_timing: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,bus_timing,search_store.sv,BUS_TIMING,'carries [0-9a-f]*. expected')

store-planted-write_slot: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,write_slot,search_bank_port.sv,WRITE_SLOT,'in the write slot')

store-planted-write_late: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,write_late,search_bank_port.sv,WRITE_LATE WRITE_LATE_2 WRITE_LATE_3,'in the cycle of its write')

store-planted-bank_onehot: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,bank_onehot,search_arbiter.sv,BANK_ONEHOT,'granted to lanes')

store-planted-bank_fixed: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,bank_fixed,search_arbiter.sv,BANK_FIXED,'in one_bank. bound')

store-planted-read_enable: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,read_enable,search_bank_port.sv,READ_ENABLE,'bank_read [0-9]* is 1 with 0 lanes')

store-planted-idle_grant: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,idle_grant,search_store.sv,IDLE_GRANT,'granted while idle')

store-planted-reset_offer: $(STORE_PLANTED)/clean-$(SEED).txt
	$(call plant_store,reset_offer,search_store_tb.sv,RESET_OFFER,'no grants in the first cycle after a reset')

store-planted: $(STORE_FAULTS:%=store-planted-%)

test: table store store-cells $(CASES)

.PHONY: table store store-cells test model planted store-planted $(PLANTED_FAULTS:%=planted-%) $(STORE_FAULTS:%=store-planted-%) $(CASES)
