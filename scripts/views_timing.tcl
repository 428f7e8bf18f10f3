# Timing model of one corner

set corner $::env(VIEWS_CORNER)

# Read this corner's Liberty alone
# A session with several corners gives every model the slow corner's
# clock-to-output, so each corner has a session of its own.
switch $corner {
  slow {
    set libraries $::env(SLOW_LIB_FILES)
  }
  fast {
    set libraries $::env(FAST_LIB_FILES)
  }
  typical {
    set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]
  }
  default {
    error "views: unknown corner $corner"
  }
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $libraries {
  read_liberty $library
}

# Load the layout and its parasitics
puts "views: $corner corner, reading $::env(VIEWS_ODB)"
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# Read the constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Write the model
# Take the corner and folder from the environment again, because the
# constraints are sourced at the top level and can reuse any variable name.
set corner $::env(VIEWS_CORNER)
set model $::env(VIEWS_OUT)/l2_slice_$corner.lib
puts "views: $corner timing model"
write_timing_model -library_name l2_slice_$corner -cell_name l2_slice $model
if {![file exists $model] || [file size $model] == 0} {
  error "views: no timing model in $model"
}
