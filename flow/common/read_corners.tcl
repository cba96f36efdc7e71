# Libraries of several corners

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env(LIB_FILES_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}

# Leave read_design.tcl no libraries of its own to read
set ::env(LIB_FILES) {}
