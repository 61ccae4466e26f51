# a one-beat packet that finds no free slot, followed at once by a packet
# that takes the slot coming free a cycle later, on each link in turn, with
# the packet judged as it leaves; included after checks.mk, and once only,
# because the case reads it again beside the makefile
ifndef SHORT_PACKET_MK
SHORT_PACKET_MK := 1

SHORT_PACKET_RTL ?= $(CHECK_RTL)
SHORT_PACKET_BENCH := $(CHECK_TESTS)/rmx_packet_pkg.sv $(CHECK_TESTS)/rmx_short_packet_tb.sv
SHORT_PACKET_RESULTS := lane full at each short packet,link A short packet then packet,link B short packet then packet,other packets,counters

.PHONY: check-short-packet check-short-packet-cases

checks: check-short-packet
check-cases: check-short-packet-cases

check-short-packet:
	$(call check_simulation,$(CHECKS)/short_packet,$(SHORT_PACKET_RTL) $(SHORT_PACKET_BENCH),rmx_short_packet_tb,$(KIT_MODELS),,,$(SHORT_PACKET_RESULTS),simulate)

# release 1.5's ingest must send the packet with an older packet's beat 0 on
# both links, while the lane is seen full and every other packet and
# counter stays right
SHORT_PACKET_CASES := $(CHECKS)/short_packet_cases
SHORT_PACKET_CASE_FILES := rtl/rmx_ingest.sv

check-short-packet-cases:
	$(call release_copies_check,$(foreach file,$(SHORT_PACKET_CASE_FILES),$(call release_copy,$(file))),$(SHORT_PACKET_CASES),short packet case)
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-short-packet CHECKS=$(SHORT_PACKET_CASES) \
	  SHORT_PACKET_RTL="$(filter-out $(SHORT_PACKET_CASE_FILES),$(SHORT_PACKET_RTL)) $(foreach file,$(SHORT_PACKET_CASE_FILES),$(call release_copy,$(file)))" \
	  > $(SHORT_PACKET_CASES)/log.txt 2>&1
	grep -q '^FAIL  link A short packet then packet: ' $(SHORT_PACKET_CASES)/log.txt
	grep -q '^FAIL  link B short packet then packet: ' $(SHORT_PACKET_CASES)/log.txt
	grep -q '^PASS  lane full at each short packet: ' $(SHORT_PACKET_CASES)/log.txt
	grep -q '^PASS  other packets: ' $(SHORT_PACKET_CASES)/log.txt
	grep -q '^PASS  counters: ' $(SHORT_PACKET_CASES)/log.txt
	! grep -q '^FAIL  simulation: ' $(SHORT_PACKET_CASES)/log.txt
	@grep '^FAIL  link [AB] short packet then packet: ' $(SHORT_PACKET_CASES)/log.txt | cut -c 1-200
	@echo "PASS  short packet case: release 1.5's ingest sends the packet after a one-beat packet with another packet's beat 0 on both links"

endif
