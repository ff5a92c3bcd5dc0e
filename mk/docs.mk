DOCS_BUILD := $(BUILD)/docs
DOCS_MODEL := murphi/host_protocol.m
DOCS_MODEL_TIMEOUT := 300
DOCS_RST := doc/specification.rst doc/interface.rst doc/design_review.rst doc/clocks_resets.rst \
  doc/floorplan.rst

.PHONY: docs-model docs-model-large docs-model-mutants docs-lint

# MODEL CHECK
# A model that does not finish in time fails, and so does a log without the verdict line.
define docs_check_model
	mkdir -p $(DOCS_BUILD)
	rumur --threads 2 --deadlock-detection stuck --output $(DOCS_BUILD)/$(1).c $(2)
	cc -O2 -mcx16 -o $(DOCS_BUILD)/$(1) $(DOCS_BUILD)/$(1).c -lpthread
	timeout $(DOCS_MODEL_TIMEOUT) $(DOCS_BUILD)/$(1) > $(DOCS_BUILD)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E 'states, .* rules fired|cover ' $(DOCS_BUILD)/$(1).log; \
	  grep -v 'states explored\|constraints' $(DOCS_BUILD)/$(1).log | grep -E 'Assertion failed|Invariant|liveness|deadlock|error' | head -5; \
	  if [ $$status -ne 0 ]; then echo "$(1): verifier exit $$status (124 is a time-out)"; exit 1; fi; \
	  grep -q 'No error found' $(DOCS_BUILD)/$(1).log || { echo "$(1): no verdict in log"; exit 1; }
endef

docs-model:
	$(call docs_check_model,host_protocol,$(DOCS_MODEL))

# Three requests and two reconfigurations, beside the smallest colliding size that docs-model runs.
docs-model-large:
	mkdir -p $(DOCS_BUILD)
	sed -e 's/^  REQUESTS: 2;/  REQUESTS: 3;/' -e 's/^  REBOOTS: 1;/  REBOOTS: 2;/' \
	  -e 's/^  OPENS: 4;/  OPENS: 6;/' -e 's/^  QUERIES: 4;/  QUERIES: 6;/' \
	  $(DOCS_MODEL) > $(DOCS_BUILD)/host_protocol_large.m
	grep -q '^  REQUESTS: 3;' $(DOCS_BUILD)/host_protocol_large.m
	grep -q '^  REBOOTS: 2;' $(DOCS_BUILD)/host_protocol_large.m
	grep -q '^  OPENS: 6;' $(DOCS_BUILD)/host_protocol_large.m
	$(call docs_check_model,host_protocol_large,$(DOCS_BUILD)/host_protocol_large.m)

# MUTANTS
# Each broken rule must be caught with its own message, or the target fails.
# nosession is the device without session checks and a host whose only sign
# of a reconfiguration is a refusal, so it opens again at once.
DOCS_MUTANTS := \
  anyseq:'s/elsif q.seq = device.last + 1 then/elsif q.seq != device.last then/':'request executed twice' \
  nosession:'s/elsif device.session = 0 | q.session != device.session then/elsif false then/; s/error "sequence refusal of the outstanding request";/host_requery();/; s/error "stale refusal of a request in a session";/host_requery();/':'request from before a reset or reboot executed' \
  nonumber:'s/elsif device.session = 0 | q.session != device.session then/elsif device.session = 0 then/':'stale refusal of a request in a session' \
  nosettle:'s/host.state := H_SETTLE;/host_next_request();/':'request from before a reset or reboot executed' \
  noopenecho:'s/ & r.opened = host.session then/ then/':'response answers another open' \
  keepsession:'/^rule "device reconfigured"/,/^end;/{s/  clear_session();/  device.settings := false;/}':'request from before a reset or reboot executed'

docs-model-mutants:
	mkdir -p $(DOCS_BUILD)
	@failed=0; \
	for mutant in $(DOCS_MUTANTS); do \
	  name=$${mutant%%:*}; rest=$${mutant#*:}; edit=$${rest%:*}; expect=$${rest##*:}; \
	  model=$(DOCS_BUILD)/mutant_$$name.m; \
	  sed "$$edit" $(DOCS_MODEL) > $$model; \
	  if cmp -s $(DOCS_MODEL) $$model; then echo "$$name: edit matched nothing"; failed=1; continue; fi; \
	  rumur --threads 1 --deadlock-detection stuck --output $$model.c $$model || { echo "$$name: rumur failed"; failed=1; continue; }; \
	  cc -O2 -mcx16 -o $$model.bin $$model.c -lpthread || { echo "$$name: cc failed"; failed=1; continue; }; \
	  timeout $(DOCS_MODEL_TIMEOUT) $$model.bin > $$model.log 2>&1; status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$$name: time-out"; failed=1; \
	  elif [ $$status -ne 0 ] && grep -q "$$expect" $$model.log; then echo "$$name: caught ($$expect)"; \
	  else echo "$$name: NOT caught, exit $$status"; failed=1; fi; \
	done; \
	exit $$failed

# DOCUMENT LINT
# Every file path that the documents name in literal text must exist in the work tree.
docs-lint:
	$(PYTHON) -c 'import docutils' || { echo "python3-docutils is missing"; exit 1; }
	for file in $(DOCS_RST); do \
	  $(PYTHON) -c 'import sys, docutils.core; docutils.core.publish_doctree(open(sys.argv[1]).read(), source_path=sys.argv[1], settings_overrides={"halt_level": 2, "report_level": 2})' $$file || exit 1; \
	done
	@missing=0; \
	for path in $$(grep -ohE '``[A-Za-z0-9_./-]+/[A-Za-z0-9_.-]+\.[a-z]+``' $(DOCS_RST) | tr -d '`' | sort -u); do \
	  if [ -e "$$path" ]; then echo "found $$path"; else echo "missing $$path"; missing=1; fi; \
	done; \
	exit $$missing
