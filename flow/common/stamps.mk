.PHONY: FORCE
FORCE:

# $(call stamp,FILES,SETTINGS): the target takes a new date only when the content of FILES or the
# SETTINGS words change, so a stage that depends on it is redone by content, not by dates
stamp = mkdir -p $(@D) && new=$@.$$$$$$$$ && { sha256sum $(1) | cut -d' ' -f1; echo '$(strip $(2))'; } > $$new && \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
