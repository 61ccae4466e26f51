# the lookup tag of each packet at lane level: two-beat, one-beat and longer
# packets around a register access to the cam results in every slot, with
# every beat-0 write, every lookup result and every packet read out judged;
# included after checks.mk, and once only, because the case reads it again
# beside the makefile
ifndef LOOKUP_TAG_MK
LOOKUP_TAG_MK := 1

LOOKUP_TAG_RTL ?= $(CHECK_RTL)
LOOKUP_TAG_BENCH := $(CHECK_TESTS)/rmx_packet_pkg.sv $(CHECK_TESTS)/rmx_lookup_tag_tb.sv
LOOKUP_TAG_RESULTS := sweep,own lookup results,beat 0 writes,accepted packets,packets sent,decisions,register reads

.PHONY: check-lookup-tag check-lookup-tag-cases

checks: check-lookup-tag
check-cases: check-lookup-tag-cases

check-lookup-tag:
	$(call check_simulation,$(CHECKS)/lookup_tag,$(LOOKUP_TAG_RTL) $(LOOKUP_TAG_BENCH),rmx_lookup_tag_tb,$(KIT_MODELS),,,$(LOOKUP_TAG_RESULTS),simulate)

# the ingest with its tag toggled on every first beat, the one-beat packet's
# included, must fail the results line: a result held up by the access then
# carries the tag of the packet after the one-beat packet. Its beat-0 writes
# stay right, because that packet's own result arrives in the cycle in which
# its slot is ready, so only the results line can see it. Release 1.5's
# ingest, which also readies the hold at the one-beat packet's allocation,
# must fail the beat-0 writes and the accepted packets as well
LOOKUP_TAG_CASES := $(CHECKS)/lookup_tag_cases
LOOKUP_TAG_UNDONE := $(LOOKUP_TAG_CASES)/tag_undone/rmx_ingest.sv
LOOKUP_TAG_SED ?= tests/cases/ingest_tag_every_first_beat.sed
LOOKUP_TAG_RELEASE := $(call release_copy,rtl/rmx_ingest.sv)
LOOKUP_TAG_OTHER_RTL := $(filter-out rtl/rmx_ingest.sv,$(LOOKUP_TAG_RTL))

check-lookup-tag-cases:
	@mkdir -p $(dir $(LOOKUP_TAG_UNDONE))
	sed -f $(LOOKUP_TAG_SED) rtl/rmx_ingest.sv > $(LOOKUP_TAG_UNDONE)
	@if cmp -s rtl/rmx_ingest.sv $(LOOKUP_TAG_UNDONE); then \
	  echo "FAIL  lookup tag case: $(LOOKUP_TAG_SED) changes nothing in rtl/rmx_ingest.sv"; exit 1; fi
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-lookup-tag CHECKS=$(LOOKUP_TAG_CASES)/tag_undone \
	  LOOKUP_TAG_RTL="$(LOOKUP_TAG_OTHER_RTL) $(LOOKUP_TAG_UNDONE)" > $(LOOKUP_TAG_CASES)/tag_undone/log.txt 2>&1
	grep -q '^FAIL  own lookup results: ' $(LOOKUP_TAG_CASES)/tag_undone/log.txt
	grep -q '^PASS  sweep: ' $(LOOKUP_TAG_CASES)/tag_undone/log.txt
	grep -q '^PASS  decisions: ' $(LOOKUP_TAG_CASES)/tag_undone/log.txt
	! grep -q '^FAIL  simulation: ' $(LOOKUP_TAG_CASES)/tag_undone/log.txt
	@grep -e '^FAIL  own lookup results: ' -e '^[A-Z]*  beat 0 writes: ' $(LOOKUP_TAG_CASES)/tag_undone/log.txt | cut -c 1-200
	$(call release_copies_check,$(LOOKUP_TAG_RELEASE),$(LOOKUP_TAG_CASES),lookup tag case)
	@mkdir -p $(LOOKUP_TAG_CASES)/release
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-lookup-tag CHECKS=$(LOOKUP_TAG_CASES)/release \
	  LOOKUP_TAG_RTL="$(LOOKUP_TAG_OTHER_RTL) $(LOOKUP_TAG_RELEASE)" > $(LOOKUP_TAG_CASES)/release/log.txt 2>&1
	grep -q '^FAIL  own lookup results: ' $(LOOKUP_TAG_CASES)/release/log.txt
	grep -q '^FAIL  beat 0 writes: ' $(LOOKUP_TAG_CASES)/release/log.txt
	grep -q '^FAIL  accepted packets: ' $(LOOKUP_TAG_CASES)/release/log.txt
	grep -q '^PASS  sweep: ' $(LOOKUP_TAG_CASES)/release/log.txt
	! grep -q '^FAIL  simulation: ' $(LOOKUP_TAG_CASES)/release/log.txt
	@grep -e '^FAIL  beat 0 writes: ' -e '^FAIL  accepted packets: ' $(LOOKUP_TAG_CASES)/release/log.txt | cut -c 1-200
	@echo "PASS  lookup tag case: the ingest with the tag toggled at a one-beat packet takes an older lookup's result for the next packet, and release 1.5's also writes that result into beat 0"

endif
