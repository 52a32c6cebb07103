# ----------------------------------------------------------------------------
# model.mk  Murphi runs of the link protocol models
# ----------------------------------------------------------------------------

MODEL       := build/model
MODEL_SRC   := model/murphi
RUMUR       := rumur --deadlock-detection stuck --threads 2
MODEL_CC    := gcc -O2 -mcx16

# Each run sets constants of one model and expects either "pass" or the
# failure of the named invariant. A run that hits the 300 s limit fails.
# model_run: run name, model, expected result, NAME=value settings
define model_run
	sed -e '' $(foreach c,$(4),-e 's/^\(  $(firstword $(subst =, ,$(c))) *:\).*/\1 $(lastword $(subst =, ,$(c)));/') \
	    $(MODEL_SRC)/$(2).m > $(MODEL)/$(1).m
	$(foreach c,$(4),grep -q '^  $(firstword $(subst =, ,$(c))) *: $(lastword $(subst =, ,$(c)));' $(MODEL)/$(1).m &&) true
	$(RUMUR) --output $(MODEL)/$(1).c $(MODEL)/$(1).m
	$(MODEL_CC) -o $(MODEL)/$(1) $(MODEL)/$(1).c -lpthread
	( time timeout 300 $(MODEL)/$(1) ) > $(MODEL)/$(1).log 2>&1 || true
	@printf '%-22s %-40s %s\n' $(1) "$(3)" "$$(grep -m1 -E '[0-9]+ states, [0-9]+ rules fired' $(MODEL)/$(1).log)" | tee -a $(MODEL)/summary.txt
	@if [ "$(3)" = pass ]; then grep -q 'No error found' $(MODEL)/$(1).log; \
	 else grep -qF 'invariant "$(3)" failed' $(MODEL)/$(1).log; fi \
	 || { tail -20 $(MODEL)/$(1).log; echo "$(1): expected $(3)"; exit 1; }
endef

.PHONY: model

# The runs go one after another because each verifier takes two threads.
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	@mkdir -p $(MODEL)
	@rm -f $(MODEL)/summary.txt

# Message model
	$(call model_run,link_table,link_table,pass,CHECK_DRAIN=false)
	$(call model_run,link_table_faults,link_table,pass,FAULTS=3 ROUTE_CHANGES=0)
	$(call model_run,link_table_crc,link_table,table copy equals neighbour result,FIX_CRC_RESEND=false CHECK_DRAIN=false)
	$(call model_run,link_table_loop,link_table,result follows the route,FIX_DOWNSTREAM=false FAULTS=0 CHECK_DRAIN=false)
	$(call model_run,link_table_hold,link_table,table copy equals neighbour result,FIX_HOLD_UPDATES=false CHECK_DRAIN=false)

# Pipeline model
	$(call model_run,sweep_bank,sweep_bank,pass)
	$(call model_run,sweep_bank_clear,sweep_bank,pass,MARK_SET_WINS=false)
	$(call model_run,sweep_bank_hold,sweep_bank,update kept across zero pass,HOLD_UPDATES=false)
