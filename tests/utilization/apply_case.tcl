foreach name {CASE_DATABASE CASE_SCRIPT CASE_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "apply_case: environment variable $name is not set"
    }
}
read_db $::env(CASE_DATABASE)
source $::env(CASE_SCRIPT)
write_db $::env(CASE_OUTPUT)
