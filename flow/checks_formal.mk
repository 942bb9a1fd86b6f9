# Formal proof of the fit queue's holding slot

FORMAL_OUT := build/formal
FORMAL_SBY := formal/kgde_top_held.sby
FORMAL_TIMEOUT := 300
FORMAL_TOOLS := sby yosys yosys-smtbmc yices-smt2

# Spoiled copy
# The arbiter's room test is cut to one entry while queue_full still reports
# at four, so a second bin finds no room. The negative task of the .sby file
# reads the copy from this path.
FORMAL_SPOIL_FILE := kgde_top_arbiter.v
FORMAL_SPOIL_SED := s/(count\[3\*q +: 3\] != 3'd4) | pop\[q\];/(count[3*q +: 3] != 3'd1) | pop[q];/
FORMAL_SPOIL_RTL := $(FORMAL_OUT)/negative/rtl

.PHONY: held_proof

held_proof:
# Check the tools
	@for tool in $(FORMAL_TOOLS); do \
	    command -v $$tool > /dev/null || { echo "[formal] $$tool not found"; exit 1; }; \
	done
	@mkdir -p $(FORMAL_OUT)

# Prove the slot clear on the RTL, by induction only
	@echo "[formal] held_proof: induction on the RTL"
	@start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_OUT)/held_proof $(FORMAL_SBY) proof > $(FORMAL_OUT)/held_proof.log 2>&1; \
	rc=$$?; log=$(FORMAL_OUT)/held_proof.log; \
	grep -q "^mode prove" $(FORMAL_OUT)/held_proof/config.sby && \
	grep -q "returned pass for basecase" $$log && \
	grep -q "returned pass for induction" $$log && \
	grep -q "successful proof by k-induction" $$log && \
	grep -q "DONE (PASS, rc=0)" $$log && test $$rc -eq 0 || \
	    { grep -E "summary|DONE|ERROR|rror:" $$log | tail -20; \
	      echo "[formal] held_proof FAIL: no closed induction (sby exit $$rc), see $$log"; exit 1; }; \
	echo "[formal] held_proof pass in $$(( $$(date +%s) - start )) s: k-induction closed at depth $$(sed -n 's/^depth //p' $(FORMAL_OUT)/held_proof/config.sby)"

# Spoil a copy of the RTL in one line
	@echo "[formal] held_proof: the same proof on a copy whose slot can be set"
	@rm -rf $(FORMAL_SPOIL_RTL) && mkdir -p $(dir $(FORMAL_SPOIL_RTL)) && cp -r rtl $(FORMAL_SPOIL_RTL)
	@sed -i "$(FORMAL_SPOIL_SED)" $(FORMAL_SPOIL_RTL)/$(FORMAL_SPOIL_FILE)
	@changed=$$(diff rtl/$(FORMAL_SPOIL_FILE) $(FORMAL_SPOIL_RTL)/$(FORMAL_SPOIL_FILE) | grep -c '^>'); \
	test $$changed -eq 1 || { echo "[formal] the spoiling patch changed $$changed lines of $(FORMAL_SPOIL_FILE), not 1"; exit 1; }
# Run the same proof on the copy, which must give a trace to the slot
	@start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL_OUT)/held_negative $(FORMAL_SBY) negative > $(FORMAL_OUT)/held_negative.log 2>&1; \
	rc=$$?; log=$(FORMAL_OUT)/held_negative.log; \
	if grep -q "DONE (PASS" $$log; then \
	    echo "[formal] held_proof FAIL: the proof passes on the spoiled copy, see $$log"; exit 1; \
	fi; \
	line=$$(grep -m1 -E "failed assertion .*held_clear.* step [0-9]+" $$log); \
	grep -q "returned FAIL for basecase" $$log && grep -q "DONE (FAIL, rc=2)" $$log && test -n "$$line" || \
	    { grep -E "summary|DONE|ERROR|rror:" $$log | tail -20; \
	      echo "[formal] held_proof FAIL: the spoiled copy gave no trace to the slot (sby exit $$rc), see $$log"; exit 1; }; \
	echo "[formal] spoiled copy fails as it must in $$(( $$(date +%s) - start )) s:$$(echo "$$line" | sed 's/.*failed assertion//')"
