# Sign-off's own extraction of a routed layout, for spare slack, views and reports
# The Makefile includes this after flow/finish.mk, and each revision's include calls it.

SIGNOFF_SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SIGNOFF_SPEF_THREADS := 4
SIGNOFF_VERSION = $(shell signoff --version)

# $(call signoff_extraction,FOLDER,CONFIG,REVISION,LIMITS,STEM) extracts STEM.def into FOLDER.
# The run reads a copy of the configuration whose files name that DEF and GDS, so the SPEFs
# do not depend on where the committed configuration points. It goes into a folder of its
# own, because every sign-off run empties its --out folder, and the SPEFs are moved out of
# it. It reruns when the DEF, the sign-off files or the command's version change in
# content; the GDS is built from the DEF, so it stays out of the digest.
define signoff_extraction
$(1)/inputs.digest: $(5).def $(5).gds $(2) $(3) $(4) signoff/icache-common.toml FORCE
	$$(call input_digest,$(5).def $(2) $(3) $(4) signoff/icache-common.toml,$$(SIGNOFF_VERSION) $(SIGNOFF_SPEF_CORNERS))

$(addprefix $(1)/,$(addsuffix .spef,$(SIGNOFF_SPEF_CORNERS))) &: $(1)/inputs.digest
	rm -rf $(1)/run $(addprefix $(1)/,$(addsuffix .spef,$(SIGNOFF_SPEF_CORNERS)))
	sed 's|"signoff/revision-[^"]*\.toml"|"$(1)/revision.toml"|' $(2) > $(1)/config.toml
	sed '/^\[files\]/,/^\[/ { s|^def = .*|def = "$(5).def"|; s|^gds = .*|gds = "$(5).gds"| }' $(3) > $(1)/revision.toml
	grep -qF '"$(1)/revision.toml"' $(1)/config.toml || { echo "$(1): the copy does not include its revision settings"; exit 1; }
	grep -qxF 'def = "$(5).def"' $(1)/revision.toml || { echo "$(1): files.def is not $(5).def"; exit 1; }
	grep -qxF 'gds = "$(5).gds"' $(1)/revision.toml || { echo "$(1): files.gds is not $(5).gds"; exit 1; }
	@echo "sign-off extraction of $(5).def, log in $(1)/run.log"
	@signoff run $(1)/config.toml --only parasitics --out $(1)/run -j $(SIGNOFF_SPEF_THREADS) \
		> $(1)/run.log 2>&1 || { tail -20 $(1)/run.log; exit 1; }
	@grep -E '^(PASS|FAIL) +parasitics' $(1)/run.log
	mv $(addprefix $(1)/run/parasitics/,$(addsuffix .spef,$(SIGNOFF_SPEF_CORNERS))) $(1)/
endef
