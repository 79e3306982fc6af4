# Whole sign-off

# Threads of each level's sign-off run: four for the partition's, beside the
# top's flow, and thirteen for the top's, which runs alone
SIGNOFF_JOBS ?= 4
SIGNOFF_JOBS_channel_group ?= $(SIGNOFF_JOBS)
SIGNOFF_JOBS_channelizer ?= 13
# Extra flags of both runs, e.g. SIGNOFF_FLAGS=--record to add each run's
# result to runs/signoff.csv
SIGNOFF_FLAGS ?=

# Build both levels to GDS and sign each off
# The partition's sign-off runs beside the top's build, which needs only the
# partition's views; the top is signed off once the partition's run has
# ended, since the top's levels, DRC and LVS checks read its report. The
# strict antenna deck reads only the top's GDS from its ECO and runs on one
# thread beside the top's sign-off run (about an hour either). The project's
# other checks follow, and every step runs even when one before it fails, so
# that every miss is known. With the default threads (eight for the
# partition's flow, eleven for the top's, four for the partition's sign-off
# run; thirteen for the top's sign-off run and one for the antenna deck) each
# side-by-side step uses at most fifteen.
signoff-channel_group: eco-channel_group
	cd $(ROOT) && signoff run signoff/channel_group.toml -D outline=$(DIE_OUTLINE) -j $(SIGNOFF_JOBS_channel_group) $(SIGNOFF_FLAGS)

signoff-channelizer: eco-channelizer
	cd $(ROOT) && signoff run signoff/channelizer.toml -D outline=$(DIE_OUTLINE) -j $(SIGNOFF_JOBS_channelizer) $(SIGNOFF_FLAGS)

# Run the antenna deck only once the top's ECO is built, since a build
# that failed before is made again beside it and the deck would read the
# earlier GDS
antenna-strict-top: eco-channelizer
	@$(MAKE) --no-print-directory antenna-strict

signoff:
	@status=0; \
	$(MAKE) --no-print-directory -k -j2 signoff-channel_group eco-channelizer || { echo "signoff: the partition's sign-off or the top's build failed"; status=1; }; \
	$(MAKE) --no-print-directory -k -j2 signoff-channelizer antenna-strict-top || { echo "signoff: the top's sign-off or antenna-strict failed"; status=1; }; \
	for target in scan-shift reset-x drop-reset port-tests; do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory own-checks OWN_CHECKS="$(filter-out antenna-strict,$(OWN_CHECKS))" || { echo "signoff: own-checks failed"; status=1; }; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; exit 1; fi; \
	echo "signoff: every step passed"

HELP_TARGETS += signoff signoff-channel_group signoff-channelizer
.PHONY: signoff signoff-channel_group signoff-channelizer antenna-strict-top
