# ----------------------------------------------------------------------------
# checks.mk  Bench checks seen to fail on bad inputs
# ----------------------------------------------------------------------------

# The simulator's command line, BENCH_CHECK_RUN, is kept with the tool
# settings.
include tools/bench.mk

BENCH_CHECK_DIR    := build/tests/bench_checks
WINDOW_CHECK_DIR   := $(BENCH_CHECK_DIR)/window_check
BENCH_CHECK_PERIOD := 0.869565
WINDOW_CHECK_CASE  := tests/cases/window_check
WINDOW_CHECK_RUN   := +test=registers +then=window_control
MISSING_CASE       := no_such_case

# Each bad copy of the RTL and the module whose checker must stop it
WINDOW_CHECK_BAD   := late_clear:conflict_unit late_register:register_file

FILL_CHECK_DIR     := $(BENCH_CHECK_DIR)/fill_check
FILL_CHECK_CASE    := tests/cases/fill_check
FILL_CHECK_RUN     := +test=back_to_back +then=bist_owed_beat

REGISTER_BITS_DIR  := $(BENCH_CHECK_DIR)/register_bits
REGISTER_BITS_CASE := tests/cases/register_bits
REGISTER_BITS_RUN  := +test=registers +then=window_control
REGISTER_BITS_TEXT := which the register map reads as 0

.PHONY: bench-checks-bad window-check-bad fill-check-bad register-bits-bad case-files-bad

bench-checks-bad:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -k window-check-bad fill-check-bad \
	    register-bits-bad case-files-bad

# ----------------------------------------------------------------------------
# Window disable checker
# ----------------------------------------------------------------------------

# One run of the bench. Arguments: file list, folder, plusargs. The folder
# gets sim.log and status, the simulator's exit code.
define bench_check_run
	@test -n "$(BENCH_CHECK_RUN)" || { echo "FAIL  BENCH_CHECK_RUN is not set (tools/bench.mk)"; exit 1; }
	@mkdir -p $(2); \
	$(BENCH_CHECK_RUN) -f $(1) $(3) +period_ns=$(BENCH_CHECK_PERIOD) > $(2)/sim.log 2>&1; \
	echo $$? > $(2)/status
endef

# A copy of the RTL with one patch. Arguments: patch name, folder.
define window_check_copy
	@rm -rf $(2); mkdir -p $(2); cp -r rtl $(2)/; \
	patch -s -d $(2) -p1 --no-backup-if-mismatch -r - < $(WINDOW_CHECK_CASE)/$(1).patch \
	    || { echo "FAIL  window-check-bad  $(WINDOW_CHECK_CASE)/$(1).patch does not apply"; exit 1; }; \
	sed 's,^rtl/,$(2)/rtl/,' rtl/files.f > $(2)/rtl/files.f; \
	sed 's,^-f rtl/files.f,-f $(2)/rtl/files.f,' tb/files.f > $(2)/bench.f
endef

# Passes when every bad copy stops with its checker's message and the RTL
# as it stands passes the same run without one.
window-check-bad:
	$(call window_check_copy,late_clear,$(WINDOW_CHECK_DIR)/late_clear)
	$(call bench_check_run,$(WINDOW_CHECK_DIR)/late_clear/bench.f,$(WINDOW_CHECK_DIR)/late_clear,$(WINDOW_CHECK_RUN))
	$(call window_check_copy,late_register,$(WINDOW_CHECK_DIR)/late_register)
	$(call bench_check_run,$(WINDOW_CHECK_DIR)/late_register/bench.f,$(WINDOW_CHECK_DIR)/late_register,$(WINDOW_CHECK_RUN))
	$(call bench_check_run,tb/files.f,$(WINDOW_CHECK_DIR)/good,$(WINDOW_CHECK_RUN))
	@status=0; \
	for bad in $(WINDOW_CHECK_BAD); do \
	    name=$${bad%%:*}; module=$${bad##*:}; folder=$(WINDOW_CHECK_DIR)/$$name; \
	    message=$$(grep -m 1 "$$module\.sv:[0-9]*: window check:" $$folder/sim.log | sed 's/.*window check: //'); \
	    if [ "$$(cat $$folder/status)" != 0 ] && [ -n "$$message" ]; then \
	        echo "PASS  window-check-bad  $$name.patch: $$module stops it, $$message"; \
	    else \
	        echo "FAIL  window-check-bad  $$name.patch: simulation exit $$(cat $$folder/status), no message of $$module"; status=1; \
	    fi; \
	done; \
	folder=$(WINDOW_CHECK_DIR)/good; \
	if [ "$$(cat $$folder/status)" = 0 ] && ! grep -q "window check:" $$folder/sim.log \
	        && [ "$$(grep -v '^- ' $$folder/sim.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS  window-check-bad  rtl/ passes $(WINDOW_CHECK_RUN) with no window check message"; \
	else \
	    echo "FAIL  window-check-bad  rtl/ on $(WINDOW_CHECK_RUN): simulation exit $$(cat $$folder/status)"; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Fill port overwrite assertion
# ----------------------------------------------------------------------------

# Passes when a copy of the fill port that keeps its beat while ready opens
# for a missing filter row stops on a_no_overwrite. The RTL as it stands
# must pass the same run with no assertion failure.
fill-check-bad:
	@rm -rf $(FILL_CHECK_DIR); mkdir -p $(FILL_CHECK_DIR); cp -r rtl $(FILL_CHECK_DIR)/; \
	patch -s -d $(FILL_CHECK_DIR) -p1 --no-backup-if-mismatch -r - < $(FILL_CHECK_CASE)/no_push.patch \
	    || { echo "FAIL  fill-check-bad  $(FILL_CHECK_CASE)/no_push.patch does not apply"; exit 1; }; \
	sed 's,^rtl/,$(FILL_CHECK_DIR)/rtl/,' rtl/files.f > $(FILL_CHECK_DIR)/rtl/files.f; \
	sed 's,^-f rtl/files.f,-f $(FILL_CHECK_DIR)/rtl/files.f,' tb/files.f > $(FILL_CHECK_DIR)/bench.f
	$(call bench_check_run,$(FILL_CHECK_DIR)/bench.f,$(FILL_CHECK_DIR),$(FILL_CHECK_RUN))
	$(call bench_check_run,tb/files.f,$(FILL_CHECK_DIR)/good,$(FILL_CHECK_RUN))
	@folder=$(FILL_CHECK_DIR); status=0; \
	if [ "$$(cat $$folder/status)" != 0 ] && grep -q "u_fill_port\.a_no_overwrite" $$folder/sim.log; then \
	    echo "PASS  fill-check-bad  no_push.patch: a_no_overwrite fails at $$(grep -m 1 -o 'fill_port\.sv:[0-9]*' $$folder/sim.log), then $$(grep -c '^ERROR bist_owed_beat' $$folder/sim.log) bench errors"; \
	else \
	    echo "FAIL  fill-check-bad  no_push.patch: simulation exit $$(cat $$folder/status), no a_no_overwrite failure"; status=1; \
	fi; \
	folder=$(FILL_CHECK_DIR)/good; \
	if [ "$$(cat $$folder/status)" = 0 ] && ! grep -q "a_no_overwrite" $$folder/sim.log \
	        && [ "$$(grep -v '^- ' $$folder/sim.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS  fill-check-bad  rtl/ passes $(FILL_CHECK_RUN) with no assertion failure"; \
	else \
	    echo "FAIL  fill-check-bad  rtl/ on $(FILL_CHECK_RUN): simulation exit $$(cat $$folder/status)"; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Unnamed register bits
# ----------------------------------------------------------------------------

# Passes when a copy of the register file whose STATUS bit 21 reads 1 stops
# on the bench's check of the bits that every read must return as 0. The RTL
# as it stands must pass the same run with no such message.
register-bits-bad:
	@rm -rf $(REGISTER_BITS_DIR); mkdir -p $(REGISTER_BITS_DIR); cp -r rtl $(REGISTER_BITS_DIR)/; \
	patch -s -d $(REGISTER_BITS_DIR) -p1 --no-backup-if-mismatch -r - < $(REGISTER_BITS_CASE)/status_bit21.patch \
	    || { echo "FAIL  register-bits-bad  $(REGISTER_BITS_CASE)/status_bit21.patch does not apply"; exit 1; }; \
	sed 's,^rtl/,$(REGISTER_BITS_DIR)/rtl/,' rtl/files.f > $(REGISTER_BITS_DIR)/rtl/files.f; \
	sed 's,^-f rtl/files.f,-f $(REGISTER_BITS_DIR)/rtl/files.f,' tb/files.f > $(REGISTER_BITS_DIR)/bench.f
	$(call bench_check_run,$(REGISTER_BITS_DIR)/bench.f,$(REGISTER_BITS_DIR),$(REGISTER_BITS_RUN))
	$(call bench_check_run,tb/files.f,$(REGISTER_BITS_DIR)/good,$(REGISTER_BITS_RUN))
	@folder=$(REGISTER_BITS_DIR); status=0; \
	message=$$(grep -m 1 "^ERROR .*$(REGISTER_BITS_TEXT)" $$folder/sim.log | sed 's/^ERROR //'); \
	if [ "$$(cat $$folder/status)" != 0 ] && echo "$$message" | grep -q ": register 02 read [0-9a-f]* with bits 00200000 set"; then \
	    echo "PASS  register-bits-bad  status_bit21.patch stops in $$message"; \
	else \
	    echo "FAIL  register-bits-bad  status_bit21.patch: simulation exit $$(cat $$folder/status), no STATUS bit 21 message"; status=1; \
	fi; \
	folder=$(REGISTER_BITS_DIR)/good; \
	if [ "$$(cat $$folder/status)" = 0 ] && ! grep -q "$(REGISTER_BITS_TEXT)" $$folder/sim.log \
	        && [ "$$(grep -v '^- ' $$folder/sim.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS  register-bits-bad  rtl/ passes $(REGISTER_BITS_RUN) with every register read free of unnamed bits"; \
	else \
	    echo "FAIL  register-bits-bad  rtl/ on $(REGISTER_BITS_RUN): simulation exit $$(cat $$folder/status)"; status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

# Passes when a run that names a case without files stops because the bench
# cannot open them.
case-files-bad:
	@test ! -e tests/cases/$(MISSING_CASE) || { echo "FAIL  case-files-bad  tests/cases/$(MISSING_CASE) exists"; exit 1; }
	$(call bench_check_run,tb/files.f,$(BENCH_CHECK_DIR)/case_files,+test=$(MISSING_CASE))
	@folder=$(BENCH_CHECK_DIR)/case_files; \
	if [ "$$(cat $$folder/status)" != 0 ] && grep -q "^BENCH FAIL $(MISSING_CASE): 7 case files missing" $$folder/sim.log \
	        && grep -q "case file tests/cases/$(MISSING_CASE)/program.hex cannot be opened" $$folder/sim.log; then \
	    echo "PASS  case-files-bad  +test=$(MISSING_CASE) stops: $$(grep -m 1 '^BENCH FAIL' $$folder/sim.log)"; \
	else \
	    echo "FAIL  case-files-bad  +test=$(MISSING_CASE): simulation exit $$(cat $$folder/status), $$(grep -v '^- ' $$folder/sim.log | tail -n 1)"; \
	    exit 1; \
	fi
