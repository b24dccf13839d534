# Targets of the own checks from signoff/targets.toml, and limits from the
# specification's limits file. TARGETS_FILE and LIMITS_FILE name other files.
# Only "key = number" lines under a [table] header are read.
set signoff_dir [file normalize [file join [file dirname [info script]] .. signoff]]

proc toml_number {path table key} {
    if {[catch {open $path} handle]} {
        error "cannot read $path"
    }
    set current ""
    set found ""
    while {[gets $handle line] >= 0} {
        set line [string trim [regsub {#.*$} $line ""]]
        if {[string match {\[\[*} $line]} {
            set current ""
        } elseif {[regexp {^\[\s*([^]]+?)\s*\]$} $line -> name]} {
            set current $name
        } elseif {$current eq $table && [regexp {^(\S+)\s*=\s*(.*)$} $line -> name text] && $name eq $key} {
            set found $text
        }
    }
    close $handle
    if {$found eq ""} {
        error "$path has no $key under \[$table\]"
    }
    if {![string is double -strict $found]} {
        error "$key under \[$table\] in $path is not a number"
    }
    return $found
}

proc target_value {table key} {
    set path $::signoff_dir/targets.toml
    if {[info exists ::env(TARGETS_FILE)] && $::env(TARGETS_FILE) ne ""} {
        set path $::env(TARGETS_FILE)
    }
    return [toml_number $path $table $key]
}

proc limit_value {table key} {
    set path $::signoff_dir/pimc.limits.toml
    if {[info exists ::env(LIMITS_FILE)] && $::env(LIMITS_FILE) ne ""} {
        set path $::env(LIMITS_FILE)
    }
    return [toml_number $path $table $key]
}
