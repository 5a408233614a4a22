.PHONY: FORCE
FORCE:

# $(call stamp,FILES,SETTINGS): the target takes a new date only when the content of FILES or the
# SETTINGS words change, so a stage that depends on it is redone by content, not by dates
stamp = mkdir -p $(@D) && new=$@.$$$$$$$$ && { sha256sum $(1) | cut -d' ' -f1; echo '$(strip $(2))'; } > $$new && \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi

# $(call drop_lines,SOURCE,TARGET,COUNT,PATTERN...): copy SOURCE to TARGET without the lines that match
# the extended regular expression PATTERN, and fail unless exactly COUNT lines went
drop_lines = grep -v -E '$(4)' $(1) > $(2); test $$(( $$(wc -l < $(1)) - $$(wc -l < $(2)) )) -eq $(3) || \
	{ echo "$(2): $(3) lines of $(1) should match '$(4)'"; rm -f $(2); exit 1; }
