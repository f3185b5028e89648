# the router follows the edits of the functional change from here on
follow_edits
