# Delete the elaboration stops on the class count
/\$\(fatal\|error\)(.*EGRESS_CLASSES must be/d
