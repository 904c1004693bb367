# Releases and their ECOs

# ECO folders in the order of the releases; each starts from the one before it,
# and the first from the base design
ECOS       = min_conf revision frame_ends
LATEST_ECO = $(lastword $(ECOS))
ECO       ?= $(LATEST_ECO)

# Release numbers and the ECO that makes each
RELEASES       = 1.0 1.1 1.2 1.3
ECO_OF_1.0     =
ECO_OF_1.1     = min_conf
ECO_OF_1.2     = revision
ECO_OF_1.3     = frame_ends

# Releases laid out anew: the ECO's patches make the sources from those of the
# release before, and the layout takes the base design's stages from synthesis
# on, as a grade's does. RELEASE_ECO names the folder, and ECO is set empty.
NEW_LAYOUT_ECOS = frame_ends
RELEASE_ECO    :=
ifeq ($(GRADE),)
ifneq ($(filter $(ECO),$(NEW_LAYOUT_ECOS)),)
RELEASE_ECO := $(ECO)
override ECO :=
endif
endif

# Grades: the speed grade and the low-power and compact builds, each a release's
# function laid out anew with its own settings, from synthesis on, in
# build/dpd_<grade>. GRADE names the folder in grade/; a grade is no ECO, so it
# sets ECO empty and takes the base design's stages.
GRADES = 1400 lowpower compact
GRADE ?=
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) names no folder of GRADES: $(GRADES))
endif
override ECO :=
endif

# Patched sources: an ECO's, or a grade's copy of its release's
PATCHED    = $(ECO)$(GRADE)$(RELEASE_ECO)
PATCH_DIR  = $(if $(GRADE),grade/$(GRADE),eco/$(ECO)$(RELEASE_ECO))

ifeq ($(ECO),)
ifneq ($(GRADE),)

# Speed grade: the sources of release GRADE_BASE with the grade's patches, the
# base design's stages with the grade's settings
include grade/$(GRADE)/grade.mk
CONFIG      = dpd_$(GRADE)
SOURCE_DIR  = build/$(CONFIG)/src
DESIGN_JSON = grade/$(GRADE)/design.json
export DPD_BUILD := $(CURDIR)/build/$(CONFIG)
ECO_BASE    = $(GRADE_BASE)
BASE_SOURCE = build/dpd_$(GRADE_BASE)/src
ECO_PATCHES = $(GRADE_PATCHES)
export FINISH_FROM = $(or $(GRADE_FINISH_FROM),route_detail)
export FINISH_FILL = 1

else ifneq ($(RELEASE_ECO),)

# Release laid out anew: the sources of release ECO_BASE with the ECO's
# patches, the base design's stages with the settings of its eco.mk
include eco/$(RELEASE_ECO)/eco.mk
CONFIG      = dpd_$(RELEASE_ECO)
SOURCE_DIR  = build/$(CONFIG)/src
DESIGN_JSON = eco/$(RELEASE_ECO)/design.json
export DPD_BUILD := $(CURDIR)/build/$(CONFIG)
BASE_SOURCE = build/dpd_$(ECO_BASE)/src
export FINISH_FROM = route_detail
export FINISH_FILL = 1

else

# Base design, release 1.0
CONFIG      = dpd
SOURCE_DIR  = .
DESIGN_JSON = design.json
RELEASE     = 1.0
RELEASE_DEF_HASH = 4d4982c2a11f90ed
export FINISH_FROM = route_detail
export FINISH_FILL = 1

endif
else

ifeq ($(filter $(ECO),$(ECOS)),)
$(error ECO=$(ECO) names no folder of ECOS: $(ECOS))
endif

# Functional ECO unless the folder says otherwise: routing takes the placed
# patch, and repair may add buffers. Set here, not inherited, since make
# passes a sub-make the settings of the ECO that called it.
export ECO_ROUTE_FROM  = eco_place
export ECO_METAL_ONLY  = 0
export ECO_EDIT_SCRIPT =
ECO_CHAIN_FILE         = $(DPD_BUILD)/eco_place/chains.txt
include eco/$(ECO)/eco.mk
CONFIG      = dpd_$(ECO)
SOURCE_DIR  = build/$(CONFIG)/src
DESIGN_JSON = eco/$(ECO)/design.json
export DPD_BUILD := $(CURDIR)/build/$(CONFIG)

# Start database and the netlist that it was built from
BASE_BUILD    = $(CURDIR)/build/dpd$(if $(ECO_BASE),_$(ECO_BASE))
BASE_SOURCE   = $(if $(ECO_BASE),build/dpd_$(ECO_BASE)/src,.)
export ECO_START_DB    = $(BASE_BUILD)/$(ECO_START_STAGE)/$(DESIGN_NAME).odb
export ECO_OLD_NETLIST = $(BASE_BUILD)/synth/$(DESIGN_NAME).v

endif

SIGNOFF_CONFIG = signoff/$(CONFIG).toml
SOURCE_FILES   = rtl tb tests model design.json doc/interface.rst
RELEASE_LABEL ?= release $(RELEASE)

.PHONY: eco-source eco-base check-layout-hash

ifneq ($(PATCHED),)

# Copy the sources of the release before, and apply this ECO's or grade's patches.
# The copy is made again only when the content of its inputs changes.
ECO_SOURCE_KEY = { cd $(BASE_SOURCE) && find $(SOURCE_FILES) -type f -not -path '*/build/*' | LC_ALL=C sort \
                       | xargs sha256sum; cd $(CURDIR) && sha256sum /dev/null $(addprefix $(PATCH_DIR)/,$(ECO_PATCHES)); } \
                 | sha256sum | cut -d' ' -f1

eco-source:
	@$(if $(ECO_BASE),$(MAKE) --no-print-directory eco-source ECO=$(ECO_BASE) GRADE= || exit 1;) \
	key=$$($(ECO_SOURCE_KEY)); \
	if [ -f $(SOURCE_DIR)/design.json ] && [ "$$(cat $(DPD_BUILD)/source.sha256 2>/dev/null)" = "$$key" ]; then \
	    echo "eco-source: $(CONFIG) inputs unchanged"; \
	else \
	    rm -rf $(SOURCE_DIR) $(DPD_BUILD)/source.sha256; mkdir -p $(SOURCE_DIR); \
	    (cd $(BASE_SOURCE) && tar -c --exclude=build $(SOURCE_FILES)) | tar -x -C $(SOURCE_DIR); \
	    for patch in $(ECO_PATCHES); do \
	        if ! patch -d $(SOURCE_DIR) -p1 -s -f --no-backup-if-mismatch < $(PATCH_DIR)/$$patch; then \
	            echo "eco-source: $(PATCH_DIR)/$$patch does not apply to $(BASE_SOURCE)"; exit 1; fi; \
	        echo "eco-source: applied $(PATCH_DIR)/$$patch"; \
	    done; \
	    echo $$key > $(DPD_BUILD)/source.sha256; echo "eco-source: wrote $(SOURCE_DIR)"; \
	fi

ifneq ($(ECO),)

# Build the layout that the ECO starts from, with the flow of its own release
eco-base:
	@$(MAKE) --no-print-directory $(ECO_START_TARGET) ECO=$(ECO_BASE)

endif
endif

# DEF hash of the routed layout against the release's
check-layout-hash: final
	@hash=$$(sha256sum < $(DPD_BUILD)/final/$(DESIGN_NAME).def | cut -c1-16); \
	if [ "$$hash" = "$(RELEASE_DEF_HASH)" ]; then \
	    echo "check-layout-hash: $(CONFIG) DEF hash $$hash, equal to $(RELEASE_LABEL)'s"; \
	else \
	    echo "check-layout-hash: FAILED, $(CONFIG) DEF hash $$hash, $(RELEASE_LABEL)'s is $(RELEASE_DEF_HASH)"; exit 1; \
	fi
