# Views session, one corner
read_db $::env(VIEWS_DB)

# Read the corner's cell and macro views
suppress_message STA 1212
foreach path $::env(VIEWS_LIBERTY) {
    read_liberty $path
}

# Read the routed parasitics
read_spef $::env(VIEWS_SPEF)
