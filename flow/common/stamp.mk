# =====================================================================
# stamp.mk
# Content-hash stamps for flow stages
# =====================================================================

# A stage's signature holds one hash of the contents of its inputs and of
# its settings. The file is rewritten only when that hash changes, so a
# fresh checkout with new file dates redoes nothing, and any edit redoes
# the stage and every stage after it.
#
# Per signature, as target-specific variables:
#   STAMP_FILES  input files, upstream signatures included
#   STAMP_TEXT   settings that live outside the files

.PHONY: stamp-force
stamp-force:

%.sig: stamp-force
	@mkdir -p $(@D)
	@{ for file in $(sort $(STAMP_FILES)); do \
	       test -f $$file || { echo "missing stage input $$file" >&2; exit 1; }; \
	       printf '%s ' $$file; sha256sum < $$file; \
	   done; \
	   printf '%s\n' '$(STAMP_TEXT)'; } > $@.new
	@if cmp -s $@.new $@; then \
	     rm -f $@.new; \
	 else \
	     mv $@.new $@; \
	     echo "stage inputs changed: $(notdir $*)"; \
	 fi
